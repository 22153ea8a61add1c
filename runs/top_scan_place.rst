Top: scan chains and timing-driven placement
============================================

The top's own flops were not yet on chains, and the placed top of run
top-pipeline-1 missed clk_core by 74.4 ps in the CORDIC steps. Both were taken
up in one rebuild from synthesis on commit ``0b2089e``.

Scan
----

Before global placement every plain flop of the core becomes its SDFH twin of
the same drive and Vt (8,749 flops). The synchronizers (``u_*sync``) stay
plain, and the reset synchronizers have asynchronous resets, so no chain
passes through either. After global placement the flops are split by x into
eight strips, and each chain runs south along its strip and back north to the
ports ``scan_in[39:32]`` and ``scan_out[39:32]`` on the north edge. Each chain
ends on a counter or control flop that the core reset clears (the estimator's
slot counter, the CORDIC valid bits, the clear timers, the arbiter's choice or
a count register), so that ``scan_out`` is known once the reset has acted::

   scan flops: 8749
   reset flops that can end a chain: 598
   chain 5 ends on u_regfile.g_count\[0\].results_value\[19\]$_SDFF_PP0_, 0.0 um from the strip's end
   chain 0 ends on u_estimator.u_cordic.valid\[2\]$_SDFF_PP0_, 177.1 um from the strip's end
   scan chain 32: 1093 flops

The greedy pairing left chain 0 with an end 177 um away. The shift clock is
5 ns, so the long hop costs only a few buffers.

Placement
---------

The earlier placement was not timing-driven, and the failing CORDIC steps lost
about 230 ps in wire buffers between one step's x register and the next step's
adder. Global placement now runs with ``-timing_driven``. The scan flops add
about a tenth to the core's area, so the north band is now sized for 45%
utilization with that growth, which makes the die 315.6 x 214.7 um (aspect
1.47) and leaves the core at 60% of the free area.

The first run (top-place-3) read -372.9 ps in the flow mode. The flow mode had
``scan_en`` on clk_core with half a cycle of input delay, so repair spent its
effort on 8,496 scan-enable endpoints::

   500.0  500.0 v input external delay
                1294.6 v u_regfile.g_matrix[1].entry[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                -372.9   slack (VIOLATED)

``scan_en`` switches only in scan test and is held low in functional
operation, so the flow mode now times it on scan_clk with the shift mode's
2.5 ns, and the sign-off modes are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - top-pipeline-1
     - top-place-3
     - top-place-4
   * - func_a setup WNS, SS
     - -74.4 ps
     - -163.7 ps
     - -1.9 ps
   * - func_a TNS
     - -433.9 ps
     - -5102.7 ps
     - -5.5 ps
   * - shift setup WNS
     - +207.0 ps
     - n/a
     - +261.7 ps
   * - worst path
     - CORDIC step 8 to 9
     - register read (matrix index)
     - register read (member)
   * - die
     - 315.6 x 205.7 um
     - 315.6 x 214.7 um
     - 315.6 x 214.7 um

The three endpoints left at -1.9 ps are read data bits of the register file,
for the clock tree and its repair to take. Not checked here: the scan shift of
the top's chains (the shift check covers the lane's), hold, and anything after
placement.
