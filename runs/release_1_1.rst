Eleventh pass: the recoveries combined, and the release 1.1 build
===============================================================

The tenth pass tried each recovery on its own (``tenth_pass.rst`` and the
item records named there) and left three things open before a release:
clk_core's insertion, one clock gate's clock-pin slew, and the post-route
delay-cell session, which had never finished. This pass settled those,
changed the abstract check where it read more than the drop-in needs, and
ran the release build.

clk_core insertion and the clock gate's slew
--------------------------------------------

On the hop-margin trial clk_core reached its latest register at 351.0 ps
at SS (checks-clock-15, limit 350 ps; 345.9 ps at 1.0), and the far
registers of ``u_regfile.g_matrix[3].u_gate.u_icg`` read 67.0 ps of clock
slew at TT (limit 60 ps). Both come from the same stage. The tree stage
clones each clock gate into groups of at most 16 registers within 40 um,
and every such group is driven by its own ICGx8DC with no buffer below it.
The register file's 48 matrix gates each drove 16 registers spread over
about 35 by 37 um, and that stage took about 30 ps at SS.

We ran the tree stage on the combined run's placement and views
(top-grt-30) in scratch sessions at 4 threads, with the leaves ranked by
the middle of their registers' arrivals before the balance step
(top-cts-35 and top-cts-36):

.. list-table::
   :header-rows: 1

   * - gate groups
     - gated nets
     - latest leaf as built (ps after the core mux)
     - after the balance
   * - at most 16 registers (1.0's rule)
     - 631
     - 268.4, the matrix leaves (four 16-register gates each) at 263 to 268; an SRAM's buffer at 260.4
     - 252.9 to 274.4
   * - at most 12 (so 13 to 16 become two of about 8)
     - 912
     - 260.8, an SRAM's clock buffer; register leaves at 252.2 and earlier
     - 240.4 to 266.3
   * - at most 8
     - 1,208
     - 260.8, as with 12
     - stopped
   * - at most 8 where wider than 30 um, else 16
     - 736
     - 269.8, a leaf over three 16-register gates; leaves over two such gates at 265
     - 250.0 to 277.4

So any gate left with 16 registers makes its leaf the latest one, and the
balance then pads every other leaf up to it. With groups of at most 12 the
latest leaf is an SRAM's clock buffer, which no gate rule moves, and the
register leaves sit 8 ps under it. The tree stage now uses 12
(``top_cts.tcl``, clock gate clones). The cost is 281 more ICGx8DC
(0.70 um2 each, about 197 um2). Smaller gates for the 8-register groups
would take part of that back, but a gate of another delay under the same
leaf widens that leaf's spread, which the balance cannot pad away; this
was not tried.

The clock-slew ECO session gave a gate still over 58 ps double-width wires
for the hold-buffer session to route again; that route read 1,395
violations after its first pass and was not seen to finish (top-eco-18).
With the cause fixed at the tree, the session now reports such a gate and
leaves it for sign-off's clock-slew check, and the hold-buffer session
routes only the nets that its delay cells change.

The post-route delay-cell session, end to end
---------------------------------------------

The ECO's last three sessions ran at 6 threads on the hop trial's database
before its clock-gate session (top-eco-22, the route of top-route-15). The
hold-buffer session found no hop under 6 ps and one port path under 10 ps
(-1.2 ps, ``scan_in[32]`` to its chain head), inserted one delay cell and
took up the wires of two nets:

.. code-block:: text

   hold buffers inserted: 1, endpoints still under their target: 0
   nets changed: 2, wires taken up: 1, nets without wire before detailed route: 2
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   after routing: 4 hops under 6.0 ps (worst 5.9), 0 other endpoints under 10.0 ps (worst 1000000000.0)
   worst slack max 11.5

The incremental route spent about 20 minutes on pin access and 33 minutes
in four passes, at a peak of 20.1 GB. The four hops at 5.9 ps read that
way only in the fresh extraction after the route and were not touched; flat
timing asks 5 ps. (The figure 1000000000.0 is the session's value for "no
endpoint in the report", printed as it is.)

The abstract check
------------------

The rebuilt lane's abstract LEF has the outline, every pin shape and the
M7 state of 1.0's (M7 is not blocked in the lane), but its twelve
obstructions on M1 to M6 and the threshold-voltage layers are the box of
the placed cells, which moved in by 0.120 and 0.114 um at the two ends:
0.181 to 33.971 um against 0.061 to 34.085 um. A top routed against 1.0's
abstract stays clear of a smaller obstruction, so the check now holds the
outline, the pins and the M7 obstructions (and so the openings) exact, and
accepts an obstruction below M7 only where each of its shapes lies inside
one of 1.0's on that layer. Its self-test gained a lane M4 obstruction
grown to the outline's west edge, which fails (checks-abstract-3).
