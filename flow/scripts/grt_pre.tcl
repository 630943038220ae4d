# Global routing set-up

# Take the platform's layer range and adjustment, which the project's own floorplan stage does not set
source $::env(FASTROUTE_TCL)
