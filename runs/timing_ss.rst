Slow-corner timing of the release layout
========================================

The final database of release 1.5 (commit eec77d0), timed by ``make
timing-report`` on the wires that the final stage extracts
(``9_final/fqv_slice.spef``, which is also the hand-off SPEF), in the
recorded checkout of that commit, on the layout that its recorded sign-off
run judged. Each session loads one corner and one mode. The four worst
paths of every endpoint are sorted into classes by their ends, because
with a ``group_path`` for each class the timer put one path into two
groups. The full reports, with the five worst paths of each class, stand
in ``build/views/timing``. The figures of releases 1.0 to 1.3 further down
come from the same target, with the same script and constraints, run on
the layouts of commits fe07b28, 293d044, 9282af3 and 1ab2b90.

Summary
-------

Worst slack in ps, release 1.5. No endpoint fails in any session. An
endpoint is a data, scan or macro input pin, so a scan flop counts twice.
An endpoint whose four worst paths start both at a slot's read register and
at other ``clk`` registers counts in both of those classes.

=============================  =========  ========  ========  =======  =======
class                          endpoints  SS func   SS shift  FF func  FF shift
                               (SS func)  setup     setup     hold     hold
=============================  =========  ========  ========  =======  =======
clk, register to register         29,104  +50.0     +4,288.1  +5.9     +5.9
slot read to transport (clk)       1,429  +50.8     +4,864.1  +19.2    +19.2
pclk, register to register            66  +4,437.9  +9,659.5  +18.2    +18.2
input to register                    601  +51.7     +5,214.2  +11.3    +11.3
register to output                    76  +96.9     +4,625.9  +47.0    +47.0
from a macro                       1,885  +362.8    +9,419.8  +133.6   +133.6
to a macro                         2,078  +264.9    +9,321.9  +3.2     +3.2
clk to pclk                           34  +721.0    +9,778.0
pclk to clk                           39  +308.2    +9,365.2
from a reset input                     2  +252.9    +4,937.0  +27.8    +27.8
=============================  =========  ========  ========  =======  =======

The slot read class runs from the slots' read registers (``read_data_q``) to
the scheduler's transport registers, up to 330 um of wire from a gated
branch. No path runs from an input straight to an output. In ``func`` each
reset input reaches only its own synchronizer's first stage (two endpoints).
In ``shift`` the pins bypass the synchronizers and reach 2,538 endpoints.
In ``shift`` the register class reads about half a shift cycle, since a
link from a lockup latch to the next scan input has half a cycle.

Against releases 1.0 to 1.3
---------------------------

Worst slack in ps, in ``func``.

=============================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
class                          SS setup  SS setup  SS setup  SS setup  SS setup  FF hold   FF hold   FF hold   FF hold   FF hold
                               1.0       1.1       1.2       1.3       1.5       1.0       1.1       1.2       1.3       1.5
=============================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========
clk, register to register      +29.5     +17.7     +40.0     +57.8     +50.0     +2.5      +2.5      +5.3      +4.3      +5.9
slot read to transport (clk)   +135.3    +136.4    +144.5    +170.0    +50.8     +7.9      +7.8      +10.5     +11.5     +19.2
pclk, register to register     +4,482.5  +4,475.1  +4,455.2  +4,479.4  +4,437.9  +19.8     +20.1     +20.2     +19.4     +18.2
input to register              +123.9    +95.3     +127.8    +110.8    +51.7     +3.1      +2.7      +7.6      +12.0     +11.3
register to output             +116.3    +82.0     +118.8    +132.9    +96.9     +41.1     +50.4     +45.4     +44.8     +47.0
from a macro                   +335.9    +345.0    +401.5    +407.4    +362.8    +148.9    +130.6    +139.9    +147.3    +133.6
to a macro                     +174.2    +201.4    +231.2    +246.2    +264.9    +2.3      +3.2      +3.1      +3.0      +3.2
clk to pclk                    +589.5    +605.6    +710.4    +677.5    +721.0
pclk to clk                    +377.0    +367.8    +386.5    +366.0    +308.2
from a reset input             +267.7    +281.7    +274.8    +261.4    +252.9    +10.6     +10.8     +23.9     +28.6     +27.8
=============================  ========  ========  ========  ========  ========  ========  ========  ========  ========  ========

Release 1.5's threshold swap moves a cell one threshold up only while the
worst setup path through it keeps 50 ps at SS, so the worst paths of the
register, slot read and input classes end near that floor (+50.0 to
+51.7 ps). The swap
was the recovery of leakage (record r17), and these classes were not
taken apart further. Release 1.4's timing report was read only for its
changed paths (record r16) and has no column here.

Release 1.3 repairs setup to a 40 ps margin at global route, so the
register paths gain 17.8 ps over 1.2, although its clock skew at SS grew
from 51.2 to 62.1 ps (own check). The input class lost 17.0 ps; its paths
were not taken apart for this release (clock arrivals at SS: 346.5 to
404.3 ps, mean 372.9 ps, port registers within 16.7 ps of the mean). The
rest of this report describes release 1.2's worst paths and has not been
redone for 1.3 or 1.5.

Release 1.1 lost register and port slack to its clock tree; release 1.2's
tree (record r14) gives it back and more. Its mean insertion delay at SS is
371.3 ps (1.1: 491.7, 1.0: 404.7), it holds 152 delay buffers (1.1: 359),
and the register paths inside one level-3 span of the trunk share that
level's buffer, and often a shared delay chain below it.

Release 1.5's worst paths
-------------------------

The worst register path at SS in ``func`` (+50.0 ps, several endpoints at
the swap's floor) runs from the scheduler's transport registers across the
strip to the fold's capture registers, the long path that the chains by
head had cost slack when stitched before timing-driven placement (record
r17, trials t3 and t5). The launch clock comes from tap 10 behind three
delay buffers (418.8 ps); the capture clock from the fold's capture gate,
fed at the trunk's level 3 behind three delay buffers of its own (367.4
ps). Both share the trunk down to ``clk_trunk_2_2`` (185.6 ps), which
gives back 21.6 ps of reconvergence pessimism. The capture clock arrives
51.4 ps before the launch clock, and the data path takes 802.6 ps through
nine cells, two of them an inverter pair of setup repair moved to RVT by
the swap.

.. code-block:: text

   Startpoint: u_scheduler.transport_q[374]$_DFF_P_
   Endpoint: u_fold.capture_first_q[2]$_DFF_P_
        2   18.6   26.0   41.3  185.6 ^ clk_trunk_2_2/Y (BUFx12f_ASAP7_75t_SL)
       30   18.0   32.5   36.4  416.5 ^ clkbuf_leaf_27_clk_tap_10_net/Y (BUFx8_ASAP7_75t_SL)
                  33.0    2.3  418.8 ^ u_scheduler.transport_q[374]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              1221.4   data arrival time
        1    1.5   14.0   19.3 1201.3 ^ clk_delay_173/Y (BUFx2_ASAP7_75t_L)
        1   13.8   43.3   26.8 1228.1 ^ u_fold.u_capture_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                  13.1    1.2 1310.4 ^ u_fold.capture_first_q[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                         21.6 1304.0   clock reconvergence pessimism
                                50.0   slack (MET)

The worst hold path at FF is a write-data register of slot 3 into its
SRAM's ``wd_in[108]`` (+3.2 ps), at the ECO's 3 ps margin, against the
SRAM's own 50 ps hold at its clock pin. The register's clock arrives at
237.1 ps through tap 14, the macro's at 259.0 ps through its SRAM buffer
and clock gate, 21.9 ps later; the data take 66.6 ps through the register
and one inverter, with no hold buffer on this path. The SRAM write data
are the class that holds 2,895 of the 4,075 hold buffers (record r17). The
worst register pair holds +5.9 ps.

What limited the worst paths of release 1.2
-------------------------------------------

The worst register path at SS launches behind the linear layer's external
gate and captures behind its middle gate, both on the level-3 net
``clk_trunk_3_2``. The two clock paths share the root, four trunk levels
and the shared delay buffer ``clk_delay_9`` (227.1 ps late), so
reconvergence pessimism gives back 26.9 ps (1.1: 10.2). Below that point
the launch clock takes three delay buffers, the gate and three levels of
its tree (183.1 ps, late), and the capture clock three delay buffers, the
gate and three levels (148.3 ps, early). The 5% OCV on those two parts is
about 16.5 ps (1.1: about 41). The launch clock arrives about 24 ps after the
capture clock on its nominal delays, because the external gate's tree
lies in the later half of the gated heads. The data path takes 827.5 ps
through 47 cells, with no hold buffer on it.

.. code-block:: text

   Startpoint: u_engine.u_linear.u_external.column_q[122]$_DFF_P_
   Endpoint: u_engine.u_linear.late_sum[252]$_DFF_P_
        2   11.1   17.1   27.4  205.1 ^ clk_trunk_3_2/Y (BUFx12f_ASAP7_75t_SL)
        5   15.4   20.3   22.0  227.1 ^ clk_delay_9/Y (BUFx12f_ASAP7_75t_SL)
        1    6.6   23.3   25.0  318.8 ^ u_engine.u_linear.u_external_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                   26.0    1.4  410.2 ^ u_engine.u_linear.u_external.column_q[122]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                               1237.7   data arrival time
        5   14.3   19.3   19.4 1143.3 ^ clk_delay_9/Y (BUFx12f_ASAP7_75t_SL)
        1    3.0   13.9   18.1 1217.5 ^ u_engine.u_linear.u_middle_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                   28.3    2.2 1291.6 ^ u_engine.u_linear.late_sum[252]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                          26.9 1290.5   clock reconvergence pessimism
                                 40.0   slack (MET)

The worst hold path at FF is a write-data register of slot 1 into its
SRAM's ``wd_in[37]`` (+3.1 ps), at the ECO's 3 ps margin, against the
SRAM's own 50 ps hold measured to the clock pin behind its clock gate. The
worst register pair is a scan hop from the linear layer's internal state
into its external partial sums, straight from ``QN`` to ``SI`` (+5.3 ps).

Port classes across the releases
--------------------------------

The input and output classes lost 28.6 and 34.3 ps of setup slack at SS from
release 1.0 to release 1.1, and release 1.2 gives all of it back. The
figures below come from the ``timing-report`` session at SS in ``func``,
with the scripts of commit 9282af3, run on three final layouts: release 1.0
(the layout of fe07b28, rebuilt to the final stage in a clean checkout of
that commit), release 1.1 (the layout of 293d044) and release 1.2 (the
layout of commit 9282af3 that its sign-off run built). On the rebuilt 1.0
layout the report reads the SS setup figures of release 1.0 above in every
class, and its clock arrivals, to 0.1 ps. A second session with the same
libraries, constraints and SPEF (``make port-paths``) took the worst path of every port again and
read both clock arrivals at its two registers, the reconvergence credit from
the path report, and the tree from each register back to the ``clk`` port.

How a port budget meets the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget counts from one reference pin, the register whose midway arrival
lies nearest the mean (``at_mean_arrival`` in the constraints). An input's
data leaves at the reference pin's late arrival plus 377 ps and is captured
at the port register's early arrival. An output's data leaves at its
register's late arrival and must arrive 472 ps before the reference pin's
early arrival at the next edge. The insertion delay itself therefore
cancels, and the clock takes three things from the slack:

- the offset of the port register's midway arrival from the reference pin's,
  which lies on the mean,
- half the late to early spread of each of the two clock paths,
- less the reconvergence credit for the part of the tree that both share.

With the 5% derates each clock path's late arrival lies about 14% of its
midway arrival after its early one (57.9 ps at the 1.0 reference pin, 68.8
in 1.1, 52.2 in 1.2). The router's timer gives the credit on output paths
only. On the worst path of every output port it equals the spread above the
common point. On the worst path of every input port, 266 in each release, it
is 0.0, although the reference pin and the capture register share 8.8 to
57.5 ps of spread, so an input pays both spreads in full.

=======  =================================  ================  =======  =====  =====  =====
release  reference pin (``/CLK``)           place             delay    late   early  mean
                                                              buffers
=======  =================================  ================  =======  =====  =====  =====
1.0      ``u_scheduler.transport_q[456]``   x 329 um, tap 9   2        433.6  375.7  404.7
1.1      ``u_slot1.write_data_q[15]``       x 67 um, tap 1    9        526.1  457.3  491.7
1.2      ``u_scheduler.bank_wdata_q[362]``  x 368 um, tap 10  3        397.4  345.2  371.3
=======  =================================  ================  =======  =====  =====  =====

The mean is that of every ``clk`` register, in ps, and the delay buffers are
those on the reference pin's own clock path.

Worst paths
~~~~~~~~~~~

The worst path of each class, in ps. An input's slack is the period less the
28 ps uncertainty, the input delay, the setup time, the data path and the
clock's late minus early. An output's is the period less the uncertainty,
plus the credit, less the output delay, the data path and the clock's late
minus early.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - port
     - ``s_axis_tdata[213]``
     - ``s_axis_tdata[222]``
     - ``s_axis_tdata[2]``
   * - capture register (``u_ingest.u_skid``)
     - ``entry_data_q[469]``
     - ``entry_data_q[222]``
     - ``entry_data_q[2]``
   * - slack
     - +123.9
     - +95.3
     - +127.8
   * - reference pin, late
     - 433.6
     - 526.1
     - 397.4
   * - capture register, early
     - 379.0
     - 460.5
     - 352.7
   * - late minus early
     - 54.6
     - 65.6
     - 44.7
   * - offset of the midway arrivals
     - -3.2
     - -2.8
     - -8.1
   * - common point
     - ``clk_trunk_0_0``
     - ``clk_trunk_1_0``
     - ``clk_trunk_2_2``
   * - spread above it, credit given
     - 10.7, 0.0
     - 20.0, 0.0
     - 21.1, 0.0
   * - OCV below the common point
     - 47.1
     - 48.5
     - 31.6
   * - data path from the pin
     - 326.8
     - 355.9
     - 340.3
   * - setup
     - 32.7
     - 21.1
     - 25.3

.. list-table:: Outputs
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1
     - 1.2
   * - port
     - ``verdict_data[23]``
     - ``scan_out[4]``
     - ``scan_out[4]``
   * - launch register
     - ``u_compare.verdict_data_q[23]``
     - ``u_scheduler.transport_q[378]``, end of chain 4
     - ``u_cdc.u_core_reset_echo.sync_q``, end of chain 4
   * - slack
     - +116.3
     - +82.0
     - +118.8
   * - launch register, late
     - 444.4
     - 535.7
     - 407.7
   * - reference pin, early
     - 375.7
     - 457.3
     - 345.2
   * - late minus early
     - 68.7
     - 78.4
     - 62.6
   * - offset of the midway arrivals
     - +10.1
     - +8.5
     - +9.9
   * - common point
     - ``clk_trunk_2_2``
     - ``clk_trunk_0_0``
     - ``clk_trunk_2_2``
   * - credit (the spread above it)
     - 25.4
     - 10.2
     - 21.1
   * - OCV below the common point
     - 33.2
     - 59.6
     - 31.5
   * - data path, clock to the pin
     - 283.5
     - 293.3
     - 283.3
   * - output delay
     - 472.0
     - 471.5
     - 471.5

The three worst paths of each class, in ps. The clock charge is the late
minus early less the credit.

Inputs:

=======  =====================  =====================================  ======  ======  ========
release  port                   register                               slack   clock   data and
                                                                               charge  setup
=======  =====================  =====================================  ======  ======  ========
1.0      ``s_axis_tdata[213]``  ``u_ingest.u_skid.entry_data_q[469]``  +123.9  54.6    359.5
1.0      ``verdict_ready``      ``u_compare.verdict_data_q[31]``       +126.7  48.5    362.8
1.0      ``s_axis_tdata[38]``   ``u_ingest.u_skid.entry_data_q[294]``  +128.9  57.8    351.4
1.1      ``s_axis_tdata[222]``  ``u_ingest.u_skid.entry_data_q[222]``  +95.3   65.6    377.0
1.1      ``verdict_ready``      ``u_compare.order_head_q[2]``          +112.9  78.5    346.7
1.1      ``scan_in[0]``         ``u_slot0.write_data_q[87]``           +130.8  64.7    342.3
1.2      ``s_axis_tdata[2]``    ``u_ingest.u_skid.entry_data_q[2]``    +127.8  44.7    365.6
1.2      ``scan_in[0]``         ``u_slot0.write_data_q[87]``           +134.3  49.6    354.0
1.2      ``verdict_ready``      ``u_compare.verdict_data_q[31]``       +135.7  44.6    357.7
=======  =====================  =====================================  ======  ======  ========

Outputs:

=======  ====================  ==================================  ======  ======  ========
release  port                  register                            slack   clock   data and
                                                                           charge  setup
=======  ====================  ==================================  ======  ======  ========
1.0      ``verdict_data[23]``  ``u_compare.verdict_data_q[23]``    +116.3  43.3    283.5
1.0      ``scan_out[4]``       ``u_ingest.beat_index_q[7]``        +120.6  40.2    282.8
1.0      ``verdict_data[27]``  ``u_compare.verdict_data_q[27]``    +123.6  44.7    274.7
1.1      ``scan_out[4]``       ``u_scheduler.transport_q[378]``    +82.0   68.1    293.3
1.1      ``scan_out[5]``       ``u_scheduler.best_layer_q[14]``    +90.7   65.0    287.9
1.1      ``verdict_data[0]``   ``u_compare.verdict_data_q[0]``     +99.1   49.7    294.3
1.2      ``scan_out[4]``       ``u_cdc.u_core_reset_echo.sync_q``  +118.8  41.5    283.3
1.2      ``verdict_valid``     ``u_compare.verdict_valid_q``       +122.1  38.7    282.1
1.2      ``verdict_data[17]``  ``u_compare.verdict_data_q[17]``    +128.1  41.1    273.8
=======  ====================  ==================================  ======  ======  ========

Where the slack went
~~~~~~~~~~~~~~~~~~~~

Change of the worst path's slack in each class, in ps, split by its parts.

============================================  ==========  ==========  ==========  ==========
part                                          inputs      outputs     inputs      outputs
                                              1.0 to 1.1  1.0 to 1.1  1.1 to 1.2  1.1 to 1.2
============================================  ==========  ==========  ==========  ==========
spread of both clock paths (insertion delay)  -10.7       -11.2       +15.8       +17.2
credit (the reference pin's place)            0.0         -15.2       0.0         +10.9
port register's offset from the mean          -0.4        +1.5        +5.2        -1.4
data path and setup (another port)            -17.5       -9.9        +11.5       +10.1
port budget (a scan port takes 471.5 ps)      0.0         +0.5        0.0         0.0
total                                         -28.6       -34.3       +32.5       +36.8
============================================  ==========  ==========  ==========  ==========

- Insertion delay. The mean arrival rose by 87.0 ps to 491.7 ps, and the
  spreads with it, by 10.7 ps on the worst input and 11.2 ps on the worst
  output. The insertion delay reaches the ports only through OCV, because
  the reference pin moves with the mean.
- The reference pin's place. In 1.0 the pin nearest the mean was a transport
  register at the south edge on tap 9, which shares the trunk down to level
  2 or further with 37 of the 41 output registers. In 1.1 it was slot 1's
  write register at the west end on tap 1, behind nine delay buffers, which
  shares only the root and level 0 with 38 of them. The outputs' credit fell
  from 25.4 to 10.2 ps, so the OCV on the unshared clock of the worst output
  rose from 33.2 to 59.6 ps, 11.2 ps of it from the longer paths and 15.2 ps
  from the lost credit. The inputs get no credit, and the pin's midway
  arrival lies on the mean in every release, so its place cost them nothing.
- Data paths. The worst input of every release is a skid buffer bit whose
  pin buffer drives a long wire along the north edge through repair
  inverters. In 1.1 ``s_axis_tdata[222]``'s pin buffer stands at x 337 um
  and its register at x 228 um, with two INVx1 of 100.1 and 124.7 ps between
  them. The same port read 227.8 ps of data path and setup in 1.0 and 209.2
  ps in 1.2, while ``s_axis_tdata[213]``, the worst of 1.0, read 273.8 ps in
  1.1. Single ports move by as much as 171 ps of slack between builds of the
  same netlist and floorplan, while the median data path and setup of the
  266 inputs moved by 0.6 ps (220.8 to 221.4 ps). The data part is therefore
  placement scatter and no trend. The worst output of 1.1 is
  ``scan_out[4]``, whose two repair inverters after the chain-end register
  make its data path 9.9 ps longer than that of 1.0's worst.
- Port registers. From 1.0 to 1.1 the worst paths' offsets moved by less
  than 2 ps. The compare unit's registers moved from about 10 ps after the
  mean in 1.0 to 9 ps before it in 1.1, which cost the ``verdict_ready``
  paths 20 ps and gave the verdict outputs as much. That is why the scan
  outputs, and not the verdict outputs, are the worst of 1.1.

Over the worst path of every port (266 inputs, 41 outputs), the median clock
charge was 54.6, 68.5 and 49.1 ps on the inputs and 43.7, 50.0 and 39.7 ps
on the outputs in 1.0, 1.1 and 1.2. The median data path and setup moved by
11.1 ps at most (220.8, 221.4 and 210.3 ps on the inputs, 250.9, 251.9 and
254.5 ps on the outputs).

Release 1.2
~~~~~~~~~~~

The mean arrival of release 1.2 is 371.3 ps, 33.4 ps below that of 1.0, so
both spreads are 5 to 6 ps smaller than in 1.0. Its reference pin is a scheduler register on
tap 10, which shares the trunk to level 2 or further with 38 of the 41
output registers (21.1 ps of credit on the worst, 4.3 ps below 1.0). The
input class reads +127.8 ps and the output class +118.8 ps, 3.8 and 2.5 ps
above release 1.0 and 32.5 and 36.8 ps above 1.1.

The outputs' credit still depends on where the reference pin falls. In each
release between 876 and 1,537 registers lie within 0.5 ps of the mean, from
x 25 to 543 um, and the nearest of them can stand anywhere on the strip. A
pin at the west end, as in 1.1, would share only the root and level 0 with
the south-edge port registers and give 8.8 ps of credit on the 1.2 tree
instead of 21.1 ps.

Not checked
~~~~~~~~~~~

- Only setup at SS in ``func`` was traced. Hold at FF and the ``shift`` mode
  were not.
- All figures come from the router's timer. Sign-off takes its own reference
  pin (``u_engine.g_context[7].u_bank.state[228]`` on 1.1), and whether
  OpenROAD also gives input paths no reconvergence credit was not checked.
- The 1.2 figures were read from the final stage's files of its sign-off
  build before that run had ended; the run then passed on the same files.
- The rebuilt 1.0 layout could not be compared with the recorded one, which
  is no longer kept. Its report at SS equals the recorded 1.0 figures in
  every class and in the clock arrivals. Hold at FF was not run on it.

Clock arrivals
--------------

Midway between early and late at each register clock pin, in ps, from the
same report. The macros are left out.

=======  ==========  =====================  ===========================
corner   registers   ``clk`` min / mean /   port registers from the
         (``clk``)   max                    mean (``clk``)
=======  ==========  =====================  ===========================
SS 1.2   15,957      346.1 / 371.3 / 394.4  567 within 10.9
SS 1.1   15,957      458.0 / 491.7 / 520.1  566 within 32.1
SS 1.0   15,955      385.9 / 404.7 / 437.3  566 within 14.8
FF 1.2   15,957      226.4 / 247.3 / 255.9  570 within 8.6
FF 1.1   15,957      285.1 / 299.3 / 314.8  568 within 8.5
FF 1.0   15,955      221.0 / 242.8 / 263.5  568 within 17.9
=======  ==========  =====================  ===========================

``pclk`` reaches its 53 registers at 57.4 ps at SS (34.6 ps at FF) within
0.8 ps. In release 1.1 the register 32.1 ps from the mean at SS was
``u_slot3.read_data_q[130]``, the last flop of scan chain 6, on slot 3's
read gate. In release 1.2 every chain ends on the ungated register nearest
its ``scan_out`` pin, and the own clock-tree check holds the first and last
registers of the core-clock chains to the plan's 30 ps with the stream
ports' registers (570 in all, within 12.2 ps at SS on the late arrivals;
record r14).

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

Release 1.2
~~~~~~~~~~~

On release 1.2 the report and sign-off's slack check in the recorded run
of r14 name the same worst setup path and the same worst hold path at FF.
Figures in ps.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - path
     - report
     - sign-off
   * - setup at SS, ``column_q[122]`` to ``late_sum[252]`` (worst in both)
     - +40.0
     - +40.6
   * - hold at SS, worst
     - +16.1
     - +16.0
   * - hold at FF, slot 1's ``write_data_q[165]`` into ``u_sram_hi``'s ``wd_in[37]`` (worst in both)
     - +3.1
     - +3.1
   * - output at SS in ``func``, the end of chain 4 to ``scan_out[4]`` (worst in both)
     - +118.8
     - +149.6

The setup path reads 0.6 ps lower in the report, the router's term for
inputs that switch together, as on release 1.0. The outputs read 30.8 ps
below sign-off (1.1: 60.0 ps). The report takes the budgets' reference
pin at ``u_scheduler.bank_wdata_q[362]`` and sign-off's constraints at
``u_engine.squeeze_digest[133]``, and this was not followed further.

Not checked
-----------

- TT was not timed, and the report gives no slew, capacitance or fanout
  check, which sign-off and the own clock-tree check cover.
- The clock arrivals in the reports are midway between early and late with
  OCV, as sign-off's are. The own clock-tree check reads the late arrivals,
  whose mean lies 25.7 ps later at SS on release 1.2 (397.0 ps; 1.1: 527.1
  ps, 35.4 ps later).
- The SRAM views are typical only, so every path at a macro is an estimate.
