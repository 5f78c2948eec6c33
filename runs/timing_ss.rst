Slow-corner timing of the release layout
========================================

The final database of commit fe07b28, the layout that ``make signoff`` judged
in the recorded run of r10, timed on its extracted SPEF by ``make
timing-report`` in a clean checkout. Each session loads one corner and one
mode. The four worst paths of every endpoint are sorted into classes by their
ends, because with a ``group_path`` for each class the timer put one path
into two groups. The full reports, with the five worst paths of each class,
stand in ``build/views/timing``.

Summary
-------

Worst slack in ps. No endpoint fails in any session. An endpoint is a data,
scan or macro input pin, so a scan flop counts twice.

==========================  =========  ========  ========  =======  =======
class                       endpoints  SS func   SS shift  FF func  FF shift
                            (SS func)  setup     setup     hold     hold
==========================  =========  ========  ========  =======  =======
clk, register to register      29,954  +29.7     +9,086.7  +6.5     +6.5
pclk, register to register         61  +4,478.2  +9,639.5  +20.1    +20.1
input to register                 604  +116.4    +5,192.1  +7.4     +7.4
register to output                 76  +94.4     +4,623.4  +38.4    +38.4
from a macro                    1,885  +312.0    +9,369.0  +148.7   +148.7
to a macro                      2,078  +164.7    +9,221.7  +3.4     +3.4
clk to pclk                        34  +581.1    +9,781.3
pclk to clk                        37  +367.5    +9,424.5
from a reset input                  2  +259.8    +4,997.2  +15.8    +15.8
==========================  =========  ========  ========  =======  =======

No path runs from an input straight to an output. In ``func`` each reset
input reaches only its own synchronizer's first stage (two endpoints); in
``shift`` the pins bypass the synchronizers and reach 2,524 endpoints.

What limits the worst paths
---------------------------

The worst register path at SS runs inside lane 0's multiplier, from an
operand register through the first partial-product stage, 727 ps of logic
after the register's 81 ps clock to output. The capture register's clock
arrives 56 ps before the launch's (365.6 against 421.8 ps), and 24.8 ps of
reconvergence pessimism comes back on the shared part of the tree.

.. code-block:: text

   Startpoint: u_engine.g_lane[0].u_lane.operand_b[2]$_DFF_P_
   Endpoint: u_engine.g_lane[0].u_lane.partial_q[0][26]$_DFF_P_
                   30.1    1.6  421.8 ^ u_engine.g_lane[0].u_lane.operand_b[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
        7    9.9   69.0   80.7  502.5 ^ u_engine.g_lane[0].u_lane.operand_b[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
                               1230.0   data arrival time
                   20.1    1.0 1308.6 ^ u_engine.g_lane[0].u_lane.partial_q[0][26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -28.0 1280.6   clock uncertainty
                          24.8 1305.4   clock reconvergence pessimism
                         -45.7 1259.7   library setup time
                                 29.7   slack (MET)

The worst hold paths sit at the 2 ps margin to which the ECO stages repair
hold, and the sign-off command reads the same figures because the routed
stages extract as it does (r09). At the macros that margin stands on the
SRAM's own 50 ps hold, now measured to the clock pin behind the SRAM's clock
gate. The worst input is a bit of the ingest stream into the skid buffer.

.. code-block:: text

   Startpoint: u_slot0.write_data_q[176]$_DFFE_PP_
   Endpoint: u_slot0.u_sram_hi.u_macro
                   30.4    5.6  297.2 v u_slot0.u_sram_hi.u_macro/wd_in[48] (fakeram_256x128)
        1   25.5   23.7   21.1  257.7 ^ u_slot0.u_sram_hi.u_icg/GCLK (ICGx8DC_ASAP7_75t_R)
                   18.4    2.6  260.2 ^ u_slot0.u_sram_hi.u_macro/clk (fakeram_256x128)
                          50.0  293.7   library hold time
                                  3.4   slack (MET)

The clock reaches the 15,955 ``clk`` registers between 384.6 and 431.1 ps at
SS (mean 399.4 ps), and the 566 port registers lie within 12.6 ps of that
mean.

Not checked
-----------

- TT was not timed, and the report gives no slew, capacitance or fanout
  check, which sign-off and the own clock-tree check cover.
- The clock arrivals in the reports are midway between early and late with
  OCV, so they differ by a few ps from the own clock-tree check.
