Bank-flag timing of the channel model and the sustained rate (R1 to R5)
========================================================================

The interface lowers ``ch_bank_ready[b]`` on the first rising edge after the edge that accepts a
``close_row`` request for bank b, and inputs are valid 650 ps after the ``clk_ch`` edge (Huchen-GE
interface, Bank-ready flags and Read data). For an acceptance at edge e the partition's input register
therefore samples the flag low first at e + 2 and, with the channel model's 16 cycles, high again at
e + 18. The testbench's channel model lowered the flag in the process that saw the acceptance, so the
partition sampled it low at e + 1 and high at e + 17, and every closed bank was free a cycle early. Every
earlier workload figure was measured with that model. Commit d84c1ea marks the bank at e and lowers its
flag at e + 1, and an ``open_row`` request to the bank in that cycle still fails the run.

Runs
----

R1 and R2 run ``test=workload`` with a 15,000-cycle window after 1,000 cycles of warm-up, from a copy of
the bench in the build folder that takes both as plusargs (the bench itself measures 3,000 cycles after
800). Both use the RTL of commit 57f1407, built with the Verilator options and cell models of the bench
group, and at the bench's own window the copy prints the bench group's figure (4.451 in 3,996 cycles at
seed 1). R1 has the old channel model, R2 the model of commit d84c1ea. R3 is the reference model at
seeds 1 to 3 with the options of run M1 and ``--fresh``, once as it is and once with its flag low a cycle
longer. R4 is R2 at seed 1 with a monitor of the channel ports and the bucket choice, kept outside the
repository. R5 is the bench group (``signoff run --only bench``) on commit d84c1ea.

==========================  ===============================  ===============================
Workload, 15,000 cycles     Flag a cycle early (R1)          Flag as the interface gives (R2)
==========================  ===============================  ===============================
seed 1                      4.623                            4.530
seed 2                      4.622                            4.478
seed 3                      4.610                            4.480
seed 4                      4.547                            4.561
seed 5                      4.610                            4.487
seed 6                      4.636                            4.464
seed 7                      4.642                            4.448
seed 8                      4.643                            4.531
mean, seeds 1 to 40         4.614 (none under 4.5)           4.489 (23 under 4.5)
mean, seeds 1 to 120        \-                               4.486 (77 under 4.5)
reference model (R3)        4.630, 4.628, 4.580 (4.61)       4.520, 4.487, 4.534 (4.51)
==========================  ===============================  ===============================

Seed by seed over seeds 1 to 40, the flag's cycle costs 0.125 elements a cycle with a standard error of
0.008. Over seeds 1 to 120 the figure of R2 runs from 4.376 (seed 30) to 4.563 (seed 93), and the mean
has a standard error of 0.003.

Cause
-----

Under uniform random indices every bucket is a single read that opens and closes its row. A bank then
serves one read every 22 ``clk_ch`` cycles at best: acceptance at e, the flag sampled high at e + 18, the
registered pairs at e + 19, the bucket read at e + 20, the request register at e + 21 and acceptance of
the next ``open_row`` request at e + 22. The old model gave e + 21. The monitor of R4 shows that the port
and the credits do not limit the rate, and that the window does::

    MON core_cycles 15000 occupancy 63.24 idx_stall 6506
    MONCH 1 cycles 16665 sent 8324 opens 8324 held 0 idle_empty 360 idle_bankwait 1920 idle_other 6061 credits_below5 0
    MONCH 4 cycles 16665 sent 8782 opens 8782 held 0 idle_empty 197 idle_bankwait 1978 idle_other 5708 credits_below5 0

The host waits on ``idx_ready`` in 6,506 of 15,000 cycles with 63.2 beats in flight, so a beat takes
8 x 63.24 / 4.530 = 111.7 cycles. Each partition sends a request in 50 to 53% of its cycles, all with
``open_row``. The port is idle with no bucket in the drain in 1 to 3% of the cycles and with every waiting
bucket's bank closed or busy in 11 to 12%. The rest of its idle cycles are buckets in the choice and read
stages.

No RTL change was made. The lost cycle lies in the bank's turn-around, which is the interface's flag time
and the drain's 5-cycle path. That path needs the input register, since the flag arrives 650 ps into the
1.0 ns cycle, and the two choice cycles, whose search from the registered flags set the partition's worst
setup path at placement. Shortening it is a change of the choice, not a small one. A cycle off the request
path before the bank is absorbed by the bank wait, and the return path already passes an empty element
buffer straight to the element FIFO. The rate is listed as missed.

Bench run list
--------------

R5 runs the bench group on commit d84c1ea (``signoff run signoff/huchen_ge.toml --only bench``), and 18
of 25 items pass. The six runs that the pending list gives for the 5-cycle bank-flag rule fail on it as
before (``backpressure``, ``merge``, ``axi_apply``, ``reset_core`` and ``reset_channel`` at seed 1,
``reset_all`` at seed 5). ``backpressure_long`` at seed 3, which passed in runs FL1 and FL2 on the same RTL
and bench apart from the channel model, now fails the rule as well::

    1661.550 ns FAIL channel 0: bank 15 flag rose at cycle 1568 (1597.550 ns) with requests waiting, no open_row after 5 cycles with ready high
    1845.663 ns FAIL channel 1: bank 0 flag rose at cycle 1751 (1781.663 ns) with requests waiting, no open_row after 5 cycles with ready high
    bank-flag rule: 527 rising flags checked, 2 late, slowest 8 counted cycles; 0 long buckets passed by a rising flag; not bound: 1 rising together, 989 with requests not yet known in the drain

The causes of these two late flags were not traced. ``reset_all`` at seed 5 also fails the lane-order
check once, the check that the verification plan lists as failing now and then with no cause found yet::

    458.228 ns FAIL channel 6: lane 4 read of bank 5 row 008887, tag 252 of beat 95, after tag 300 of beat 101

The late flags per run change with the model (``backpressure`` 2, ``merge`` 6, ``axi_apply`` 7,
``reset_core`` 11 with the slowest at 73 counted cycles, ``reset_channel`` 7, ``reset_all`` 19 with the
slowest at 10), and the pending rows of those runs still give the figures of runs FL1 and FL2. The other
five runs pass. The workload run at seed 1
prints ``FIGURE elements_per_cycle 4.451``, under the goal of 4.5.

Not done: the recorded figures of ``runs/signoff.csv`` (4.669 at the top, 4.592 at the partition) are
not renewed, so the record group will read the new figure as a change of more than 2%.

Run R6: where a beat's latency goes
-----------------------------------

R6 stamps every element by sequence number at each stage, with a monitor in a copy of the bench of
commit 7b1d53b outside the repository (the RTL with the reset and open-only changes, the channel model
of commit d84c1ea, the bench group's Verilator options and cell models), over seeds 1 to 40 in the same
windows. The mean rate is 4.489 (23 of 40 seeds under 4.5), and a beat takes 8 x 63.29 / 4.489 = 112.8
cycles, so 4.5 needs about 0.28 ``clk_core`` cycles less on every beat. Means in ``clk_core`` cycles:

==========================================================  ===============  ============
Stage                                                       Slowest element  All elements
==========================================================  ===============  ============
acceptance to the partition's input                         9.85             8.83
request queue and fill                                      4.38             4.16
batch close and scatter, to the bucket-store write          7.51             6.59
wait for the bank's registered flag after the store write   26.97            7.77
flag (or store write) to ``open_row`` accepted              3.69             5.92
channel port, controller and element buffer to the FIFO     22.51            22.50
element FIFO crossing and output register                   3.95             3.90
return crossbar to the reorder write                        5.76             5.54
reorder write to the head read, older beats included        26.19            45.58
acceptance to the head read                                 110.8            110.8
==========================================================  ===============  ============

For 89.6% of the beats the slowest element waits on its bank's flag. From a ``close_row`` to the next
``open_row`` of a bank with a bucket waiting is exactly 22 ``clk_ch`` cycles in every case, so the drain
loses no cycle beyond the fixed path from the registered flag. The places where 0.28 cycles could come
from each sit on a path that timing already binds: the return crossbar's request and grant (run P3 read
-291.8 ps on it before it was registered), the reorder buffer's head check and window release (-187.9 ps
in P3 on ``out_count`` to ``ready``), and the bucket choice's search from the registered flags, the
partition's worst setup path at placement. A cycle off the request path before the bank is mostly
absorbed by the bank wait (about 0.1 cycle). No RTL change was made in R6, and the rate stays a listed
miss: two analyses (R4 and R6) found no change that recovers the cycle without a rework of the bucket
choice.

Run R7: the rate with the lane-order mend
-----------------------------------------

R7 repeats R2's measurement on the RTL of commit b7947b3, whose bucket choice keeps a part with a spent
one-bank fresh pair in the age order and takes nothing while that part is the oldest (run records of
c11_resets_lane_order.rst), with the same copy of the bench and seeds 1 to 40. All 40 runs print
``BENCH PASS``. The mean is 4.472 (standard deviation 0.029, 32 seeds under 4.5, from 4.396 to 4.533), and
against R6 on the same seeds the mend costs 0.017 elements a cycle (paired standard error 0.007). The
bench group's workload run at seed 1, whose 3,996-cycle window the sign-off goal reads, gives 4.565
(run FL5). The rate stays a listed miss.

Runs R8 and FL6: the workload's window
--------------------------------------

The workload run measured 3,000 cycles after 800 of warm-up, and the sign-off goal read its 4.565 at seed
1 while the mean over long windows missed 4.5. R8 runs ``test=workload`` on the RTL of commit 50f248b
from a copy of the bench in the build folder that takes the warm-up and the window as plusargs (and, for
the first set below, prints each 5,000-cycle segment), built with the bench group's Verilator options
and cell models, beside the top's detailed routing:

- seeds 1 to 12 over 60,000 cycles from the start, in 5,000-cycle segments: the first segment, which
  holds the start-up and the filling of the window, gives a mean of 4.390, the other 132 segments a mean
  of 4.460 with a standard deviation of 0.056;
- seeds 1 to 36 over 5,000 cycles after 0, 1,000, 2,000, 4,000 and 8,000 cycles of warm-up: means 4.389,
  4.464, 4.467, 4.467 and 4.476 (standard errors about 0.009), so 1,000 cycles take the run past the fill;
- after 1,000 cycles of warm-up, the standard deviation over seeds of one seed's figure: 0.025 over
  15,000 cycles and 0.028 over 30,000 (seeds 1 to 24), 0.020 over 50,000 (seeds 1 to 24), 0.018 over
  60,000 (seeds 1 to 40: mean 4.465, 4.416 to 4.498, none at 4.5) and 0.010 over 100,000 (seeds 1 to 24:
  mean 4.464, 4.449 to 4.486). Every run printed ``BENCH PASS``.

Commit 50f248b sets the bench's window to 60,000 cycles after 1,000 of warm-up: there the scatter is
about half the distance of the mean from 4.5. An 80,000-cycle window was tried in the bench group beside
the routing (4.472 at seed 1): its runs took 51 s in all, over the 40 s that sign-off asks for the runs
together, and it was not kept. FL6 is the bench group (``signoff run --only bench``) on commit 50f248b:
18 of 25 items pass, the seven runs of the bank-flag rule fail as in FL5, the runs take 21.4 s in all,
and the workload run prints 4.475 at seed 1 over 60,000 cycles with no late flag and no lane-order miss.
The goal now reads the sustained rate and fails with it; it stays a listed miss.
