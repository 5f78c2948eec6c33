Hold buffers, and why the flow read hold better than sign-off
=============================================================

The first full pass (r06) repaired hold to a 10 ps margin in both ECO rounds,
because the flow's timer read hold up to 7 ps better than sign-off's. This
record counts the hold buffers of that layout (commit 88cad22) by stage and
by the endpoint they serve, finds the source of the difference, and closes
it. The buffers draw 0.36 mW of the 121.8 mW workload, so the gain is in the
cell count and the margin, not in power (r07).

Where the hold buffers go
-------------------------

Each of the 10,843 ``hold*`` cells of the final database was traced through
its chain to the pins it serves.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - clock tree
     - global route
     - ECO, func
     - ECO, shift
     - all
   * - scan inputs of the chains
     - 772
     - 2,392
     - 1,929
     - 831
     - 5,924
   * - other register to register
     - 27
     - 1,427
     - 551
     - 251
     - 2,256
   * - SRAM inputs
     - 52
     - 1,323
     - 284
     - 132
     - 1,791
   * - port inputs
     - 317
     - 415
     - 91
     - 19
     - 842
   * - into a gated branch
     - 0
     - 17
     - 11
     - 2
     - 30
   * - all
     - 1,168
     - 5,574
     - 2,866
     - 1,235
     - 10,843

- Scan inputs: 94% link two flops under different heads of the tree (a tap
  or a clock gate), 4,252 of them between two gated branches, mostly the
  engine's eight context banks, which the stitch by location interleaves.
  Little of their clock paths is shared, so the 5% derate on about 200 ps of
  separate clock path outweighs the flop's clock to output.
- SRAM inputs: 1,758 sit on write data, since the macros need 50 ps of
  hold, and in 80% of cases the data flop hangs under another head than the
  macro's clock.
- Port inputs: 822 are on ``s_axis_tdata``, about three a bit, because the
  minimum input delay is 0 from the mean clock arrival.
- Crossings take none (they carry a hold false path), and the gated branches
  that arrive late take only 30.
- The router's hold repair also pads endpoints that already meet the margin:
  the func ECO found 138 endpoints under 10 ps and inserted 2,866 buffers.
  Behind them the endpoints hold a median of 31.6 ps at FF at sign-off.

Source of the difference
------------------------

Worst hold endpoint ``u_slot3.u_sram_lo.u_macro/wd_in[40]``, FF, func (shift
gives the same), each way compared endpoint by endpoint with sign-off's
timing tables:

.. list-table::
   :header-rows: 1

   * - how it was timed
     - worst hold (ps)
     - endpoints over 2 ps better than sign-off
   * - the flow's way: SS and FF loaded, the router's SPEF
     - 10.11
     - 551 (15 over 7 ps, at most 13.2)
   * - FF alone, the router's SPEF
     - 10.11
     - 501
   * - SS and FF, sign-off's SPEF
     - 8.03
     - 148 (port paths, 3.45 ps)
   * - FF alone, sign-off's SPEF read before the constraints
     - 8.03
     - none (within 0.18 ps)
   * - sign-off
     - 7.95
     -

The difference is the extraction. The router's own extraction and
OpenROAD's read the same rules, but the router's gives 281.5 pF of net
capacitance against 261.5 pF (15% more on the median net), so data paths
read slower and hold better, and OpenROAD's puts the trunk taps 8 to 11 ps
later, unevenly. Two corners in one session, the derates, propagated
clocks, the SRAM view and the clock-gate checks made no difference. No
setting of the router's extraction matched sign-off (4.19 to 10.01 ps).

Fix
---

The routed stages extract their DEF with OpenROAD (``flow/extract.tcl``,
through ``flow/parasitics.tcl``, with the kit's cut resistances), the ECO
margin comes down from 10 to 2 ps, and the ECO repairs only endpoints that
miss it. On copies of r06's routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - hold buffers, func and shift
     - flow's hold (ps)
     - sign-off's hold at FF (ps)
   * - as in r06
     - 2,866 + 1,235
     - 9.2
     - 7.95
   * - OpenROAD's SPEF, 2 ps, padding on
     - 2,399 + 200
     - 2.5
     - 2.52
   * - the router's SPEF, 10 ps, padding off
     - 148 + 3
     - 10.0
     - 4.89 (one corner, by the timer)
   * - OpenROAD's SPEF, 2 ps, padding off
     - 3 + 1
     - 2.6
     - 2.53 (TT 8.9, SS 15.3)

Each extraction takes about 95 s, four a flow. Not tried: asking the tree
and global-route stages for misses only (their 6,742 buffers would be the
next saving), and stitching the chains by clock branch, which would remove
most of the scan-input buffers.
