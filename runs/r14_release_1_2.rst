Release 1.2: a clock tree whose paths share their clock
=======================================================

Release 1.2 rebuilds the core clock's tree for setup margin at the same
clock, with the RTL, floorplan, grid and testbench of release 1.1. This
record starts with the study of the 1.1 tree, written before the new tree
was planned.

The 1.1 tree as built
---------------------

Source: the clock-tree stage of release 1.1 (commit 293d044), run again on
the 1.1 placement with one added print of every head's arrival before
balancing. Its cells, nets and closing figures are the same as those of the
recorded build (100,043 cells, 57.8 ps of estimated skew). Arrivals are the
stage's own: late arrivals at SS on placement wires, clock wires taken as
M5, midway between the earliest and latest register of each head.

Levels. ``clk`` enters a root buffer at the port, and four trunk levels of
BUFx12f (LVT) halve the strip down to 16 taps 34.9 um apart on a row at
99.3 um. The 24 clock gates (ICGx1, RVT) sat on the trunk's row at the x of
the tap nearest the middle of their registers. Each quarter of the strip
had one gate branch buffer fed from its level-2 net: branch 0 at x 68 um
drove 3 gates, branch 1 at 236 um 12, branch 2 at 321 um 5 and branch 3 at
492 um 4. The tree builder then built a local tree under every tap and
every gate, with a root buffer of its own; the 14 SRAM gates took their
clock from a buffer fed from the register tree.

Heads before balancing, in ps:

==============================================  ======
head                                            middle
==============================================  ======
``u_slot3.u_read_gate`` (latest)                518.7
``u_engine.g_context[5].u_bank.u_gate``         487.4
``u_engine.u_squeeze_gate``                     482.2
other context banks, linear layer, digests      431 to 481
slot read gates 0 to 2, root gate, fold gates   420 to 453
taps                                            328.8 to 416.9
ring read gate                                  358.5
==============================================  ======

Why slot 3's read gate was the latest head. Its 248 read registers fill
the channel between slot 3's two SRAMs, at the east end of the strip. The
gate stood on the trunk's row above the channel, so its tree ran the
channel's length: the gate's ICGx1 (40.5 ps, 50 ps out), a root buffer of
one load, a level of 12 loads at the channel's mouth (60.7 ps) and, for the
32 registers farthest down, a far-register buffer fed over the channel's
length (113.5 ps), 533 ps at the last register. It led the next head by
31.3 ps, over the 20 ps at which the stage moves a late head one trunk
level up, but that move was written for taps alone.

Balancing. Every other head was brought to the latest by delay buffers
ahead of it, one head at a time: 359 BUFx2 delay buffers in all, of 18.2 to
20.7 ps each, seven ahead of tap 9 alone. None was shared by two heads, so
every one of them lies on the unshared part of any path between heads.

The gated trees in general. A gate's path from the level-2 net ran
through the branch buffer, the weak ICGx1 (37 to 42 ps with about 50 ps of
output slew) and a local tree one level deeper than a tap's, whose root
buffer drove a single buffer in most gates. Before any delay the gated
heads' middles lay at 420 to 519 ps and the taps' at 329 to 417 ps, so the
target of balancing was set by the gates and the taps took most of the
delay.

The worst setup path of the recorded run (runs/timing_ss.rst, release 1.1)
launches behind the linear layer's middle gate (x 160 um) and captures on
tap 9 (x 330 um). Its two clock paths share only the root and the level-0
buffer (82 ps), since an H-tree splits the strip at its centre first. The
launch clock passes the gate branch, four delay buffers, the gate and four
levels of its tree (446 ps unshared), the capture clock seven delay buffers
and tap 9's tree (377 ps), and about 41 ps of the 79.3 ps between them is
the 5% OCV on those two parts. One ECO hold buffer of 48.1 ps follows the
launch register on that path.

Hold buffers. The clock-tree stage inserted 2,270 hold buffers, and the
final layout holds 8,836 cells named by hold repair (the stage's, global
route's at 5 ps and the ECO's at 2 ps, at FF).
