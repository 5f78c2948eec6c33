Slow-corner timing of the release layout
========================================

The final database of release 1.1 (commit 293d044), built on a clean
checkout and judged by ``make signoff`` in the recorded run of r13, timed by
``make timing-report`` on the wires that the final stage extracts
(``9_final/fqv_slice.spef``). Since release 1.1 the hand-off SPEF is that
same file. Each session loads one corner and one mode. The four worst paths
of every endpoint are sorted into classes by their ends, because with a
``group_path`` for each class the timer put one path into two groups. The
full reports, with the five worst paths of each class, stand in
``build/views/timing``. The release 1.0 figures further down come from the
same target, with the same script and constraints, run again on the layout
of commit fe07b28, so that both releases have the class of the slots' read
registers.

Summary
-------

Worst slack in ps. No endpoint fails in any session. An endpoint is a data,
scan or macro input pin, so a scan flop counts twice. An endpoint whose four
worst paths start both at a slot's read register and at other ``clk``
registers counts in both of those classes.

=============================  =========  ========  ========  =======  =======
class                          endpoints  SS func   SS shift  FF func  FF shift
                               (SS func)  setup     setup     hold     hold
=============================  =========  ========  ========  =======  =======
clk, register to register         28,975  +17.7     +9,082.3  +2.5     +2.5
slot read to transport (clk)       1,469  +136.4    +9,193.4  +7.8     +7.8
pclk, register to register            61  +4,475.1  +9,627.9  +20.1    +20.1
input to register                    604  +95.3     +5,293.6  +2.7     +2.7
register to output                    76  +82.0     +4,610.5  +50.4    +50.4
from a macro                       1,885  +345.0    +9,402.0  +130.6   +130.6
to a macro                         2,078  +201.4    +9,258.4  +3.2     +3.2
clk to pclk                           34  +605.6    +9,750.8
pclk to clk                           37  +367.8    +9,424.8
from a reset input                     2  +281.7    +5,061.9  +10.8    +10.8
=============================  =========  ========  ========  =======  =======

The slot read class runs from the slots' read registers (``read_data_q``) to
the scheduler's transport registers, up to 330 um of wire from a gated
branch. No path runs from an input straight to an output. In ``func`` each
reset input reaches only its own synchronizer's first stage (two endpoints).
In ``shift`` the pins bypass the synchronizers and reach 2,535 endpoints.

Against release 1.0
-------------------

Worst slack in ps, in ``func``.

=============================  ========  ========  ========  ========
class                          SS setup  SS setup  FF hold   FF hold
                               1.0       1.1       1.0       1.1
=============================  ========  ========  ========  ========
clk, register to register      +29.5     +17.7     +2.5      +2.5
slot read to transport (clk)   +135.3    +136.4    +7.9      +7.8
pclk, register to register     +4,482.5  +4,475.1  +19.8     +20.1
input to register              +123.9    +95.3     +3.1      +2.7
register to output             +116.3    +82.0     +41.1     +50.4
from a macro                   +335.9    +345.0    +148.9    +130.6
to a macro                     +174.2    +201.4    +2.3      +3.2
clk to pclk                    +589.5    +605.6
pclk to clk                    +377.0    +367.8
from a reset input             +267.7    +281.7    +10.6     +10.8
=============================  ========  ========  ========  ========

The register paths and the ports lost setup slack, mostly to the clock
tree. The clock gates now hang from the trunk's quarter nets, the tree holds
359 delay buffers where release 1.0 had 157, and the mean insertion delay at
SS rose by 87 ps. Most of that delay lies below the trunk's first level,
where launch and capture part, so the 5% OCV on the unshared part takes more
of the period. The slot read paths kept their slack, although each read
register now sits behind a read gate of its own.

What limits the worst paths
---------------------------

The worst register path at SS launches from the linear layer's middle gate
branch and captures in lane 0's operand register. The two clock paths share
only the trunk's root and its first buffer (``clk_trunk_0_0``), so
reconvergence pessimism gives back only 10.2 ps. The launch clock passes the gate branch,
four delay buffers, the gate and four levels of its local tree and arrives
late at 528.1 ps. The capture clock passes seven delay buffers ahead of
tap 9 and arrives early at 448.8 ps. Of those 79.3 ps, about 41 ps are the
5% OCV on the unshared 446 and 377 ps. The data path takes 809.6 ps through
28 cells, and one of the ECO's hold buffers (48.1 ps) follows the launch
register.

.. code-block:: text

   Startpoint: u_engine.u_linear.late_sum[29]$_DFF_P_
   Endpoint: u_engine.g_lane[0].u_lane.operand_b[14]$_DFF_P_
        2   69.1   85.6   51.7   82.0 ^ clk_trunk_0_0/Y (BUFx12f_ASAP7_75t_L)
        1    2.6   43.3   37.0  397.8 ^ u_engine.u_linear.u_middle_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                   34.5    3.0  528.1 ^ u_engine.u_linear.late_sum[29]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        1    2.3   18.9   48.1  625.5 v hold28340/Y (BUFx4_ASAP7_75t_R)
                               1337.7   data arrival time
        1    1.8   15.9   20.1 1283.3 ^ clk_delay_203/Y (BUFx2_ASAP7_75t_L)
        1    6.1   13.0   18.4 1301.7 ^ clk_tap_9/Y (BUFx12f_ASAP7_75t_L)
                   27.9    1.4 1391.8 ^ u_engine.g_lane[0].u_lane.operand_b[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                         -28.0 1363.8   clock uncertainty
                          10.2 1374.0   clock reconvergence pessimism
                         -18.7 1355.3   library setup time
                                 17.7   slack (MET)

The next four endpoints of the class start at the same register and end in
the operand registers of both lanes at taps 9 and 10 (+19.8 to +23.7 ps).
The worst input, ``s_axis_tdata[222]`` into the skid buffer, is timed
against the budget's reference pin ``u_slot1.write_data_q[15]/CLK``, whose
late arrival (526.1 ps) lies 65.6 ps after the early arrival at the capture
register on tap 6. Its data path passes two INVx1 rebuffers with slews up to
193 ps.

The worst hold paths sit at the 2 ps margin to which the ECO repairs hold.
The worst of all is a scan hop from context bank 1 into context bank 0,
straight from ``QN`` to ``SI`` with no cell between. With OCV the capture
clock reaches bank 0, through another gate branch, 37.3 ps after the launch
clock reaches bank 1. At the macros the margin stands on the SRAM's own 50 ps hold,
measured to the clock pin behind the SRAM's clock gate.

.. code-block:: text

   Startpoint: u_engine.g_context[1].u_bank.state[372]$_DFFE_PP_
   Endpoint: u_engine.g_context[0].u_bank.state[434]$_DFFE_PP_
                   17.1    2.3  277.0 ^ u_engine.g_context[1].u_bank.state[372]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        5    3.9   31.0   46.8  323.7 v u_engine.g_context[1].u_bank.state[372]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                   31.0    0.2  324.0 v u_engine.g_context[0].u_bank.state[434]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                   18.6    2.5  314.3 ^ u_engine.g_context[0].u_bank.state[434]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           8.0  322.3   clock uncertainty
                          -5.7  316.6   clock reconvergence pessimism
                           4.9  321.5   library hold time
                                  2.5   slack (MET)

The worst macro input is ``u_slot0.write_data_q[147]`` into
``u_slot0.u_sram_hi``'s ``wd_in[19]`` (+3.2 ps), and the worst input is a
bit of the ingest stream into the skid buffer (``s_axis_tdata[235]``,
+2.7 ps).

Clock arrivals
--------------

Midway between early and late at each register clock pin, in ps, from the
same report. The macros are left out.

=======  ==========  =====================  ===========================
corner   registers   ``clk`` min / mean /   port registers from the
         (``clk``)   max                    mean (``clk``)
=======  ==========  =====================  ===========================
SS 1.1   15,957      458.0 / 491.7 / 520.1  566 within 32.1
SS 1.0   15,955      385.9 / 404.7 / 437.3  566 within 14.8
FF 1.1   15,957      285.1 / 299.3 / 314.8  568 within 8.5
FF 1.0   15,955      221.0 / 242.8 / 263.5  568 within 17.9
=======  ==========  =====================  ===========================

``pclk`` reaches its 53 registers at 67.2 ps at SS (37.9 ps at FF) within
0.6 ps. The register 32.1 ps from the mean at SS is ``u_slot3.read_data_q[130]``,
the last flop of scan chain 6, which drives ``scan_out[6]`` and hangs on
slot 3's read gate. Sign-off's port skew check reads the same 32.1 ps there,
over 569 port registers, against its own limit of 47.15 ps. The own
clock-tree check takes only the registers of the stream ports (557, without
the scan ports) from the late arrivals and reads 10.9 ps at SS against the
plan's 30 ps (record r13). The scan ports' registers are therefore not held
to 30 ps by any check, and this one is 2.1 ps over that figure on the
midway measure.

Against the sign-off command
----------------------------

Release 1.0
~~~~~~~~~~~

On release 1.0 the report first read +29.7 ps in lane 0's multiplier, while
the sign-off command's slack check on the same layout read +34.3 ps on
another path. What both sessions read was compared from the command's
scripts and logs in its run folder.

- Both read the same layout. Sign-off exports it from the final DEF, and its
  copy differs only in how the group lists are wrapped. Both read the SDC of
  each mode with its case analysis, the 5% derates and the 10% on the
  typical-only SRAM views, OCV with reconvergence pessimism removal,
  propagated clocks and each corner's Liberty files. Sign-off's copy of the
  sequential Liberty drops the ``when`` conditions of the clock gates' arcs,
  and the two paths below read the same slacks with that copy.
- The parasitics differed. The routed stages and sign-off extract the final
  DEF with OpenROAD and the kit's via resistance, and the two SPEF files
  differ only in their date. The report then read the hand-off SPEF, which
  the router's own extractor wrote. That extraction gives short nets more
  capacitance and the trunk less, so lane 0's data path read 10.6 ps slower
  and both of its clock arrivals about 10 ps earlier. Setting the kit's via
  resistance before the router's extraction left both slacks as they were.
- The timers differ. The router's timer adds a delay for inputs of one gate
  that switch together, on top of the Liberty table. Its arc report showed
  5.4 ps on ``u_engine.g_lane[0].u_lane._7034_`` (AO331x1, A2 rising) and
  10.0 ps on ``u_engine._56015_`` (AO32x1, A2 rising), both before the 5%
  derate. OpenROAD, which sign-off runs, takes the table alone, and on the
  read copy path it passes ``u_engine._56016_`` instead of ``_56015_``.

The timing report was then moved to the final stage's SPEF. The same
libraries, SDC and SPEF were also loaded into OpenROAD, in the report's
order, on sign-off's export of the final DEF (OpenROAD cannot read the
router's database). That session read +34.3 ps on the read copy path and
+46.0 ps on lane 0's, as the sign-off command does, so the 4.8 ps that
remained came from the router's timer alone. The report stays with the
router, which is pessimistic by that much on paths through complex gates.

Figures of release 1.0 in ps, in ``func``. The sign-off column is the
recorded run of fe07b28.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - report before
     - report after
     - sign-off
   * - setup at SS, lane 0, ``operand_b[2]`` to ``partial_q[0][26]``
     - +29.7 (worst)
     - +40.2
     - +46.0
   * - setup at SS, ``read_copy_q[11]`` to ``column_q[59]``
     - +32.7
     - +29.5 (worst)
     - +34.3 (worst)
   * - hold at SS, worst
     - +20.9
     - +21.2
     - +21.2
   * - hold at FF, worst
     - +3.4
     - +2.3
     - +2.2

After the change the worst hold path at FF was the one that sign-off named
(``u_slot2.write_data_q[1]`` into ``u_slot2.u_sram_lo``'s ``wd_in[1]``).
Before, it was ``u_slot0.write_data_q[176]`` into ``u_slot0.u_sram_hi``. The
worst output in ``shift`` read 34.6 ps below sign-off (+4,645.3 against
+4,679.9 ps at ``verdict_data[23]``). The two timers take the port budget's
reference pin at different registers (10,375.7 ps with 25.4 ps of
reconvergence credit, against 10,435.7 ps with none), and this was not
followed further.

Release 1.1
~~~~~~~~~~~

On release 1.1 the report reads the final stage's SPEF and, on the worst
setup and hold paths, the same slacks as sign-off's slack check in the
recorded run of r13 (items ``setup/func/SS``, ``hold/func/SS`` and
``hold/func/FF`` of its report). Figures in ps.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - path
     - report
     - sign-off
   * - setup at SS, ``late_sum[29]`` to lane 0's ``operand_b[14]`` (worst in both)
     - +17.7
     - +17.8
   * - hold at SS, worst
     - +19.0
     - +19.0
   * - hold at FF, bank 1's ``state[372]`` to bank 0's ``state[434]`` (worst in both)
     - +2.5
     - +2.5
   * - output at SS in ``func``, ``transport_q[378]`` to ``scan_out[4]`` (worst in both)
     - +82.0
     - +142.0
   * - the same output in ``shift``
     - +4,610.5
     - +4,670.5

The outputs read 60.0 ps below sign-off in both modes, where release 1.0
showed 34.6 ps. As on release 1.0, the two sessions take the port budget's
reference pin at different registers (``u_slot1.write_data_q[15]`` in the
report, ``u_engine.g_context[7].u_bank.state[228]`` in sign-off's
constraints), and this was not followed further.

Not checked
-----------

- TT was not timed, and the report gives no slew, capacitance or fanout
  check, which sign-off and the own clock-tree check cover.
- The clock arrivals in the reports are midway between early and late with
  OCV, as sign-off's are. The own clock-tree check reads the late arrivals,
  whose mean lies 35.4 ps later at SS (527.1 ps).
- The SRAM views are typical only, so every path at a macro is an estimate.
