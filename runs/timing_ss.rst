Slow-corner timing of the r06 layout
====================================

The final database of the first full pass (record r06, layout of commit
88cad22) timed on its extracted SPEF by ``make timing-report``, with the
constraints that the layout was built with (``VIEWS_SDC_DIR``). Each of the
four sessions loads one corner and one mode: setup at SS in ``func`` and
``shift``, hold at FF in both. They took 13 to 15 s each on 4 threads. The
four worst paths of every endpoint are sorted into classes by their ends,
because with a ``group_path`` for each class the timer put one path into two
groups. The full reports, with the five worst paths of each class, stand in
``build/views/timing``.

Summary
-------

Worst slack in ps. No endpoint fails in any session. An endpoint is a data,
scan or macro input pin, so a scan flop counts twice.

==========================  =========  ========  ========  =======  =======
class                       endpoints  SS func   SS shift  FF func  FF shift
                            (SS func)  setup     setup     hold     hold
==========================  =========  ========  ========  =======  =======
clk, register to register      29,940  +12.8     +9,069.8  +11.2    +11.2
pclk, register to register         61  +4,473.7  +9,612.9  +19.4    +19.4
input to register                 603  +88.7     +5,385.5  +19.5    +19.5
register to output                 76  +94.4     +4,623.4  +46.3    +46.3
from a macro                    1,885  +320.1    +9,377.1  +154.9   +154.9
to a macro                      2,078  +279.9    +9,336.9  +10.1    +10.1
clk to pclk                        34  +541.6    +9,598.1
pclk to clk                        37  +368.7    +9,425.7
from a reset input              2,563  +45.0     +5,217.9             +19.9
==========================  =========  ========  ========  =======  =======

No path runs from an input straight to an output. Hold is the same in both
modes, because the scan flops' data checks carry no condition on
``scan_en``. The sign-off command read +16.7 ps of setup at SS and +8.0 ps
of hold at FF on the same layout (record r06).

What limits the worst paths
---------------------------

The worst register path at SS runs from the engine's squeeze index through
19 cells of the output converter (one full adder and a ripple of AO21 gates)
into ``squeeze_digest``. After the register's 52 ps clock to output its
logic takes 776 ps. The capture register sits behind the digest clock gate
and its clock arrives 52 ps before the launch clock, of which the 5% OCV on
about 370 ps of insertion delay makes most, less 10.5 ps of reconvergence
pessimism.

.. code-block:: text

   Startpoint: u_engine.convert_index[2]$_SDFFE_PP0P_
   Endpoint: u_engine.squeeze_digest[245]$_DFF_P_
       7    5.1   25.3   52.2  448.1 v u_engine.convert_index[2]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
       2    1.1   63.1   40.8  901.5 ^ u_engine._67121_/CON (FAx1_ASAP7_75t_R)
       2    1.3   21.4   38.2 1009.1 v u_engine._73160_/Y (AO21x1_ASAP7_75t_R)
       1    0.6   20.7   25.9 1224.0 ^ u_engine._74954_/Y (XOR2x1_ASAP7_75t_L)
                              1224.1   data arrival time
       1    2.5   41.9   31.5 1170.5 ^ u_engine.u_digest_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                  20.7    0.4 1286.9 ^ u_engine.squeeze_digest[245]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                        -28.0 1258.9   clock uncertainty
                         10.5 1269.4   clock reconvergence pessimism
                        -32.6 1236.9   library setup time
                                12.8   slack (MET)

The worst input path is ``verdict_ready``, which reaches the data pins of
the 32 verdict data registers through its port buffer, seven gates and two
hold buffers, and keeps 88.7 ps. The worst output, ``verdict_data[14]``,
leaves its edge register 103 ps after a clock that arrives at 393 ps, and
its pin wire takes most of the rest. The macro paths keep 280 ps or more,
because every SRAM access is registered on both sides in its channel.

.. code-block:: text

   Startpoint: verdict_ready (input port clocked by clk)
   Endpoint: u_compare.verdict_data_q[31]$_SDFFE_PP0P_
                         377.0  782.4 ^ input external delay
        5    5.7   31.4   38.4  877.6 v u_compare._4155_/Y (AND2x2_ASAP7_75t_L)
        1    1.3   28.8   37.1 1058.6 ^ u_compare._4610_/Y (AND5x1_ASAP7_75t_SL)
        1    0.5   10.5   24.7 1137.9 ^ hold48811/Y (BUFx2_ASAP7_75t_R)
                               1138.0   data arrival time
                                 88.7   slack (MET)

The worst hold paths sit at the 10 ps margin to which the ECO stages repair
hold. At the macros that margin stands on the SRAM's own 50 ps hold, and
among the registers on a scan path from one read register to the next.

.. code-block:: text

   Startpoint: u_slot3.write_data_q[40]$_DFFE_PP_
   Endpoint: u_slot3.u_sram_lo.u_macro
                  47.5   15.4  279.0 v u_slot3.u_sram_lo.u_macro/wd_in[40] (fakeram_256x128)
                          50.0  268.8   library hold time
                                10.1   slack (MET)

The reset inputs keep 45.0 ps against their own bound of one ``clk`` period
beyond the input share. Those paths run through the consensus term of the
reset pin that synthesis builds in this netlist.

Constraints of the next RTL
---------------------------

The constraints for the RTL with library-cell reset selects drop the bounds
on the reset inputs. The same sessions on this layout with those
constraints fail 35 setup endpoints at SS, all from the reset inputs, the
worst by -1,350.2 ps from ``presetn`` into ``u_cdc.u_apb_reset_sync.meta_q``
under the crossing's 943 ps bound. This layout still has the consensus
term, so those figures say nothing of the next one; the timing report must
be run on the rebuilt layout.

Not checked
-----------

- TT was not timed, and the report gives no slew, capacitance or fanout
  check, which sign-off covers.
- The clock arrivals in the reports are midway between early and late with
  OCV, so they differ by a few ps from the own clock-tree check of r06.
