Runs
====

One row for each run of the flow or the sign-off command that reached a stage. WNS and TNS are setup slack
at the slow corner in the stage's own timer, hold is the worst hold slack at the fast corner, and area is
standard-cell area without fill. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - M1
     - 7c8ddcf
     - model
     - reference model, 30,000 cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - model.rst (3.40 planned, 4.64 with eight parts)
   * - P1
     - e758f5f
     - huchen_channel
     - detailed placement
     - -538
     - -414.8
     - -6.7 (SS)
     - \-
     - \-
     - 6,630
     - p1_placement.rst
   * - P1
     - e758f5f
     - huchen_ge
     - detailed placement
     - -1973
     - -5111.9
     - -1849 (SS)
     - \-
     - \-
     - \-
     - p1_placement.rst
   * - P2a
     - 3b20f11
     - huchen_channel
     - detailed placement
     - -552
     - -112.4
     - -8.7 (SS)
     - \-
     - \-
     - 5,548 (synthesis)
     - p2_partition_timing.rst
   * - P2a
     - 3b20f11
     - huchen_ge
     - detailed placement
     - -2209
     - -7463.9
     - -1428 (SS)
     - \-
     - \-
     - \-
     - p3_placement.rst
   * - P2d
     - b88da5c
     - huchen_channel
     - detailed placement
     - +9.6
     - 0
     - -8.7 (SS)
     - \-
     - \-
     - 6,672
     - p2_partition_timing.rst
   * - P3
     - dcf5b0c
     - huchen_ge
     - detailed placement
     - -292
     - -86.9
     - -12.2 (SS)
     - \-
     - \-
     - \-
     - p3_placement.rst
   * - bench4
     - dcf5b0c
     - huchen_ge
     - signoff --only design,bench: 24 of 25 items, FIGURE elements_per_cycle 4.563
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - p3_placement.rst
