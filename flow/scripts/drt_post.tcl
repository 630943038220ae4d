# After detailed routing

# Skip the stock antenna check: the kit has no antenna rules, and the check alone ran over ten minutes
proc check_antennas {args} {
  puts "Antenna check skipped: the technology has no antenna rules"
}
