C3e, S5 to S7: threshold-voltage ECO on the routed partition
============================================================

Run C3e is ``make eco-vt-channel final-channel views-channel`` on run C3's routed partition (commit
32fd11a, flow d82e985), 4 to 6 threads: the post-route ECO stage (``flow/scripts/eco_vt.tcl``), then
the stock finishing stage (extraction, fill, GDS) and the partition's views, one corner a session. Run
S7 is ``signoff run signoff/huchen_channel.toml --record`` on its GDS. In a clean build the ECO is part
of ``route-channel``.

Why swaps between thresholds
----------------------------

The one post-route ECO tried before, with hold buffers (``make eco-hold-channel``), rerouted the whole
block in its detailed routing and was stopped at 1.5 million violations (runs/c3_partition_route.rst).
An ASAP7 cell and its twins of the other thresholds (suffixes ``_R``, ``_L``, ``_SL``) share outline
and pin shapes, so swapping between them changes masters only and leaves every wire as routed. What run
S4 left was small: 44 register-file reads by up to 18.7 ps, 9 channel outputs by 3.5 ps, and one
shift-mode port path by 2.2 ps at FF.

The stage
---------

Each session loads one corner (as sign-off times one corner a session), extracts the routed wires and
reads them before the constraints, then walks the data path of each endpoint that misses its margin
from the end back to the start and swaps one cell at a time by one threshold step, until the endpoint
has its margin. Clock cells, hold buffers and ports are left alone; a swap that does not help its
endpoint, or that makes the other side of the corner miss, is undone. Every change is checked to be a
swap between twins before the database is written.

- shift mode at FF, hold margin 8 ps, slower twins;
- func mode at SS, setup margin 8 ps, faster twins;
- reports of hold at FF in func and shift mode.

Two things had to match sign-off before the stage's figures did:

- The constraints are read after the extracted wires: the port budgets take their reference register
  from the tree's arrivals when the constraints are read, and with the wires read afterwards the stage
  read -49.1 ps of shift hold on ``scan_in[1]`` where sign-off reads -2.2 ps.
- The sequential Liberty is read without the clock gates' enable conditions (``when : "(ENA) + (!ENA *
  SE)"``), through run-time copies (``flow/scripts/icg_liberty.tcl``). OpenSTA passes no edge through a
  gate held enabled, so in shift mode, with ``scan_en`` at 1, every register behind a clock gate was
  untimed in the project's sessions while sign-off times them. This is also why the flat check read
  +24.6 ps of shift hold at SS where run S2 read -81.0 ps. A first pass with the stock Liberty and a
  3 ps margin read ``scan_in[1]`` 4 ps better than sign-off, left it alone, and run S5 (stopped once its
  slack group had reported) still read -2.2 ps there and -1.1 ps of setup on ``ch_req_ready`` into
  ``u_channel_ports/port_data[17]``.

Swaps (from ``logs/5_5_eco_vt_shift.log`` and ``5_6_eco_vt_func.log``)::

   input2072: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (min at u_drain/run_pairs[4]$_DFFE_PP_/SI)
   u_return/place1356: BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL (max at u_element_buffer/g_slot[25].element[57]$_DFF_P_/D)
   u_element_buffer/_8617_: AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L (max at u_element_buffer/g_slot[25].element[57]$_DFF_P_/D)
   u_element_buffer/_8155_: AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L (max at u_element_buffer/g_slot[11].element[57]$_DFF_P_/D)
   input2015: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (max at u_channel_ports/port_data[17]$_DFFE_PP_/D)

==============================  ==============  ==============
OpenROAD, own extraction        before          after
==============================  ==============  ==============
shift hold, FF                  -2.2 ps         -0.25 ps
func setup, SS                  -18.7 ps        -3.5 ps
func setup TNS, SS              -240.0 ps       -17.6 ps
func hold, FF                   +6.1 ps         +6.1 ps
==============================  ==============  ==============

What is left are the 9 channel outputs at SS (``ch_req_data[18]`` by 3.5 ps), whose port register and
output buffer are already the fastest twins, and ``scan_in[1]`` at FF (by 0.25 ps), whose input buffer
is now the slowest twin and whose two hold buffers already are. Both need another cell, which changes
the layout.

Sign-off
--------

Run S6 read the database of a pass that had written its result from the session that extracted the
wires. Its routing group failed (13,215 ``Min_Area`` on M2, 3,651 corner spacings on M3 and more), its
GDS lost 9 wires, and its DRC failed. Net by net, the wires' segment count had fallen (``abort_active``
from 152 to 29): OpenROAD's extraction rewrites the wires' encoding in the session. The extraction now
runs in a session of its own that writes only the parasitics (``ECO_VT_MODE=extract``), and the database
written by the swap sessions has the same wires as the routed one for all 49,678 nets.

Run S7, on the database so made, is ``SIGNOFF OPEN``: every group passes (routing, DRC and LVS among
them) except slack, which leaves three items::

   fail output_setup/func/SS: -0.003504 ns (at least 0), u_channel_ports/port_data[18]$_DFFE_PP_/QN to ch_req_data[18]; 9 of 128 endpoints miss
   fail setup/func/SS: -0.001063 ns (at least 0), ch_req_ready to u_channel_ports/port_data[17]$_DFFE_PP_/D; 1 of 17069 endpoints miss
   fail hold/shift/FF: -0.000249 ns (at least 0), scan_in[1] to u_drain/run_pairs[4]$_DFFE_PP_/SI; 1 of 17041 endpoints miss

==========================  ==============  ==============  ==============
Sign-off slack              S4 (C3)         S7 (C3e)        endpoints left
==========================  ==============  ==============  ==============
setup, func, SS             -18.7 ps        -1.1 ps         1 (was 44)
output setup, func, SS      -3.5 ps         -3.5 ps         9
hold, shift, FF             -2.2 ps         -0.25 ps        1
hold, shift, SS and TT      met             met
hold, func                  met             met
==========================  ==============  ==============  ==============

The stage read ``ch_req_ready`` into ``port_data[17]`` above its 8 ps margin after the swap of its input
buffer, where sign-off reads -1.1 ps; that difference of about 9 ps on an input port's path was not
traced. All three items are on port paths and need another cell or a larger one.
