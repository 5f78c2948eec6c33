Slow-corner timing of the release layout
========================================

The final database of commit fe07b28, the layout that ``make signoff`` judged
in the recorded run of r11, timed by ``make timing-report`` on the wires that
the final stage extracts (``9_final/fqv_slice.spef``). Each session loads one
corner and one mode. The four worst paths of every endpoint are sorted into
classes by their ends, because with a ``group_path`` for each class the timer
put one path into two groups. The full reports, with the five worst paths of
each class, stand in ``build/views/timing``. The figures below come from that
target run on the release layout after the change of parasitics described
further down.

Summary
-------

Worst slack in ps. No endpoint fails in any session. An endpoint is a data,
scan or macro input pin, so a scan flop counts twice.

==========================  =========  ========  ========  =======  =======
class                       endpoints  SS func   SS shift  FF func  FF shift
                            (SS func)  setup     setup     hold     hold
==========================  =========  ========  ========  =======  =======
clk, register to register      29,954  +29.5     +9,086.5  +2.5     +2.5
pclk, register to register         61  +4,482.5  +9,644.0  +19.8    +19.8
input to register                 604  +123.9    +5,205.2  +3.1     +3.1
register to output                 76  +116.3    +4,645.3  +41.1    +41.1
from a macro                    1,885  +335.9    +9,392.9  +148.9   +148.9
to a macro                      2,078  +174.2    +9,231.2  +2.3     +2.3
clk to pclk                        34  +589.5    +9,783.4
pclk to clk                        37  +377.0    +9,434.0
from a reset input                  2  +267.7    +5,017.3  +10.6    +10.6
==========================  =========  ========  ========  =======  =======

No path runs from an input straight to an output. In ``func`` each reset
input reaches only its own synchronizer's first stage (two endpoints). In
``shift`` the pins bypass the synchronizers and reach 2,524 endpoints.

What limits the worst paths
---------------------------

The worst register path at SS runs from the engine's read copy register into
the external stage of the linear layer. The capture register sits under the
stage's clock gate, whose branch leaves the trunk at its first level, so only
10.7 ps of reconvergence pessimism comes back. Two of the ECO's hold
buffers (about 56 ps) stand on the stem that the path shares with the
register's other loads. The worst path in lane 0's multiplier now reads
+40.2 ps.

.. code-block:: text

   Startpoint: u_engine.read_copy_q[11]$_SDFF_PP0_
   Endpoint: u_engine.u_linear.u_external.column_q[59]$_DFF_P_
                   15.8    1.0  442.9 ^ u_engine.read_copy_q[11]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
        2    8.5   35.0   55.0  497.9 ^ u_engine.read_copy_q[11]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
        1    0.5    7.2   16.0  523.7 v hold27083/Y (BUFx6f_ASAP7_75t_SL)
        1    4.7   31.8   39.7  563.3 v hold33220/Y (BUFx2_ASAP7_75t_R)
                               1238.0   data arrival time
        1    1.9   32.2   27.7 1190.7 ^ u_engine.u_linear.u_external_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                   20.1    0.8 1306.4 ^ u_engine.u_linear.u_external.column_q[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                         -28.0 1278.4   clock uncertainty
                          10.7 1289.1   clock reconvergence pessimism
                         -21.6 1267.5   library setup time
                                 29.5   slack (MET)

The worst hold paths sit at the 2 ps margin to which the ECO stages repair
hold. At the macros that margin stands on the SRAM's own 50 ps hold, measured
to the clock pin behind the SRAM's clock gate. The worst input is a bit of
the ingest stream into the skid buffer.

.. code-block:: text

   Startpoint: u_slot2.write_data_q[1]$_DFFE_PP_
   Endpoint: u_slot2.u_sram_lo.u_macro
                   30.7    6.0  292.6 v u_slot2.u_sram_lo.u_macro/wd_in[1] (fakeram_256x128)
        1   25.5   23.9   20.3  252.4 ^ u_slot2.u_sram_lo.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
                   18.8    3.0  255.4 ^ u_slot2.u_sram_lo.u_macro/clk (fakeram_256x128)
                          50.0  290.3   library hold time
                                  2.3   slack (MET)

The clock reaches the 15,955 ``clk`` registers between 385.9 and 437.3 ps at
SS (mean 404.7 ps, midway between early and late), and the 566 port
registers lie within 14.8 ps of that mean.

Against the sign-off command
----------------------------

Before the change the report read +29.7 ps in lane 0's multiplier, while the
sign-off command's slack check on the same layout read +34.3 ps on another
path. We compared what both sessions read, from the command's scripts and
logs in its run folder.

- Both read the same layout. Sign-off exports it from the final DEF, and its
  copy differs only in how the group lists are wrapped. Both read the SDC of
  each mode with its case analysis, the 5% derates and the 10% on the
  typical-only SRAM views, OCV with reconvergence pessimism removal,
  propagated clocks and each corner's Liberty files. Sign-off's copy of the
  sequential Liberty drops the ``when`` conditions of the clock gates' arcs,
  and the two paths below read the same slacks with that copy.
- The parasitics differ. The routed stages and sign-off extract the final
  DEF with OpenROAD and the kit's via resistance, and the two SPEF files
  differ only in their date. The report read the hand-off SPEF, which ``make
  views-spef`` extracts with the router's own extractor. That extraction
  gives short nets more capacitance and the trunk less, so lane 0's data
  path read 10.6 ps slower and both of its clock arrivals about 10 ps
  earlier. Setting the kit's via resistance before the router's extraction
  left both slacks as they were.
- The timers differ. The router's timer adds a delay for inputs of one gate
  that switch together, on top of the Liberty table. Its arc report shows
  5.4 ps on ``u_engine.g_lane[0].u_lane._7034_`` (AO331x1, A2 rising) and
  10.0 ps on ``u_engine._56015_`` (AO32x1, A2 rising), both before the 5%
  derate. OpenROAD, which sign-off runs, takes the table alone, and on the
  read copy path it passes ``u_engine._56016_`` instead of ``_56015_``.

The timing report now reads the final stage's SPEF. We also loaded the
same libraries, SDC and SPEF into OpenROAD, in the report's order, on
sign-off's export of the final DEF (OpenROAD cannot read the router's
database). That session read +34.3 ps on the read copy path and +46.0 ps on
lane 0's, as the sign-off command does, so the 4.8 ps that remain come from
the router's timer alone. The report stays with the router, which is
pessimistic by that much on paths through complex gates.

Figures in ps, in ``func``. The sign-off column is the recorded run of fe07b28.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - report before
     - report now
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

The worst hold path at FF is now the one that sign-off names
(``u_slot2.write_data_q[1]`` into ``u_slot2.u_sram_lo``'s ``wd_in[1]``).
Before, it was ``u_slot0.write_data_q[176]`` into ``u_slot0.u_sram_hi``. The
worst output in ``shift`` still reads 34.6 ps below sign-off (+4,645.3
against +4,679.9 ps at ``verdict_data[23]``). The two timers take the port
budget's reference pin at different registers (10,375.7 ps with 25.4 ps of
reconvergence credit, against 10,435.7 ps with none), and we did not follow
that further.

Not checked
-----------

- TT was not timed, and the report gives no slew, capacitance or fanout
  check, which sign-off and the own clock-tree check cover.
- The clock arrivals in the reports are midway between early and late with
  OCV, so they differ by a few ps from the own clock-tree check.
- The hand-off SPEF, and the timing models and SDC written on it, still come
  from the router's extraction, which reads the lane paths about 10 ps slower
  than the extraction that sign-off times.
- The SRAM views are typical only, so every path at a macro is an estimate.
