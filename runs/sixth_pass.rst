Sixth pass: a lane sized at 54%, and the clock gates reached on M2
===================================================================

This pass took the lane trial of the fifth pass into the flow, signed the lane
off, and rebuilt the top's detailed route with a fix for its one DRC marker.
The lane failed its sign-off, so the lane flow went back to that of
lane-signoff-4 and the top was rebuilt on that lane from its global route. The
runs are lane-route-8 to top-signoff-11 in ``runs/runs.csv``.

The lane sized at 54% (commits ``8e95dba`` and ``68a8d69``)
-----------------------------------------------------------

The change: the netlist sized at 54% instead of 58%, so that the routed lane
meets the plan's 58%; output ports on BUFx4f; in the flow mode the result
ports and upd_ack repaired to 130 ps from their registers into 12 fF; the
res_toggle register clocked from the net that feeds its leaf buffer.

- lane-route-8: global route stopped with GRT-0232 in the incremental route
  after repair. The congestion report named gcells of the south sample-pin
  band (y 6.8 to 8.0 um) over capacity by one track; usage was 29% overall,
  and the tool's own line read ``Try reduce the layer adjustment from 25% to
  18%``. With 20% held back (``68a8d69``) the lane routed with 0 violations
  (lane-route-9).
- The views' arcs at 12 fF, func_a at SS: res_toggle 346.9 ps (432.5 ps in
  lane-signoff-4), upd_ack 384.4 ps (393.7), both well inside the top's
  445 ps crossing bound.
- lane-signoff-5 (``signoff run -j 4 --record``): SIGNOFF FAIL, 23 passed.

  .. code-block:: text

     FAIL  slack        53 of 54 items passed
             fail setup/func_a/SS: -0.041627 ns (at least 0), smp_data[78] to u_round.beat[78]$_DFF_P_/D; 6 of 2547 endpoints miss, by 0.1594 ns in all
     FAIL  clocks       12 of 15 items passed
             fail slew/func_a/TT: 71.956 ps (at most 60), u_accum.res_toggle$_SDFFE_PP0P_/CLK; 1 of 1275 pins over
     FAIL  ir           0 of 2 items passed
             fail drop/VDD: 0.50414 % (at most 0.5), 3.53 mV at hold3704 (32.751, 5.67)
             fail drop/VSS: 0.559 % (at most 0.5), 3.91 mV at hold3657 (32.859, 4.86)

Diagnosis, from the lane's database and the sign-off reports:

.. list-table::
   :header-rows: 1

   * - miss
     - cause found
     - fix for the next lane pass
   * - IR drop at (32.8, 4.9) um
     - in the south band the M5 straps stand 5.4 um apart, the ones between
       kept off for the sample wires; in the wider core (32.08 um) the last
       band strap stands at x 28.5 um, 4.6 um from the east edge (3.5 um in
       the lane of lane-signoff-4), and the drop map peaks along that edge at
       y 3 to 6 um, where the sample inputs' hold buffers sit
     - keep the band strap nearest the east edge
   * - 72.0 ps clock slew at TT on res_toggle
     - the register hangs on clknet_2_2__leaf_lane_clock_regs, which a BUFx24
       drives to twelve BUFx24 leaf buffers over 30 um; the register sits at
       the far end
     - a buffer of its own beside the register, fed from that net
   * - setup -41.6 ps at SS on six sample inputs
     - six hold buffers (BUFx2, RVT) on smp_data[78], about 290 ps at SS; the
       clock tree's spread grew with the core (latency to 318.8 ps against
       286.4) and hold repair at the clock tree put in 2,022 buffers against
       1,312
     - open: hold on the sample inputs with less buffering (the inputs'
       budget counts from the mean arrival at the lane's registers)

The first two fixes are written and not yet run to sign-off. Since the lane
of lane-signoff-4 passes every check, the lane flow went back to it
(``58d582e``), and the lane utilization row stays open: 62.7% routed against
58%.

The top on the 54% lane (top-place-8) reached a die of 324.864 x 217.620 um
and a placement estimate of +8.6 ps before it was stopped; it is not kept.

The V1.S.2 marker: clock gates reached on their M2 bars (commits ``68a8d69``, ``a084b15``)
-------------------------------------------------------------------------------------------

The marker of top-signoff-5 and top-signoff-8, at (14.10, 187.75) um, is a
pair of V1 cuts 20.6 nm corner to corner; the deck's V1.S.2 asks 23 nm, the
technology LEF knows only the 18 nm spacing along a track. A count of the
router's V1 cuts against the gates' own pin cuts on the routed database of
top-route-6 found 161 router cuts inside a clock gate's outline, all on the M1
stubs of gate pins, and exactly one pair under 23 nm: the router's cut on
clknet_leaf_38_core_clk at (14.076, 187.722) um and the CLK cut of
u_regfile.g_matrix[40].u_gate.u_icg (ICGx8DC) at (14.104, 187.758) um.

Trial top-route-7 routed the band's north-west 70 x 55 um (6,694 cells of
top-grt-9) alone, with a V1 obstruction over the outline of every clock gate
master: the router then reached every gate on its M2 bars, with no V1 inside
any gate's outline and none within 40 nm of a gate's cut. In the full route
(top-route-8) the obstruction over the core clock mux's two ICGx2 left their
ENA pins, an M1 stub alone, with no access point (DRT-0073), so the flow
covers the DC gates only (``a084b15``): 677 ICGx8DC, whose four pins all have
M2 bars. Block obstructions were tried first and do not work: the router's
pin access ignores them (the same access-point counts with and without).

The top on the signed lane (top-route-9 to top-signoff-11)
----------------------------------------------------------

With the lane of lane-signoff-4 back, the top's database up to global route
is that of the fifth pass (top-grt-9, same inputs), so ``make top-final``
started from detailed routing (``make -o build/courser_tfe/5_1_grt.odb``).

- top-route-9: 25,515 violations after the first pass, 0 after the eighth;
  ``make gate-v1-report`` on the routed database: 0 router V1 cuts inside a
  DC gate's outline and 0 under 23 nm from a gate's cut (154 and 1 on
  top-route-6); its self-test, one cut added 14 nm beside a gate's CLK cut,
  fails.
- top-eco-11 and top-final-8: the ECO's swaps as in the fifth pass (43
  setup, 3 slew, 17 hold, and the verified hold swap of
  u_regfile.matrix_index[1]).
- top-signoff-10 (full, ``--record``, drc row removed): SIGNOFF FAIL, 27
  passed. drc passes. One new miss:

  .. code-block:: text

     FAIL  clocks       12 of 15 items passed
             fail slew/func_a/TT: 61.261 ps (at most 60), u_regfile.g_matrix[33].entry[16]$_DFF_P_/CLK; 1 of 8866 pins over

  The pin is the far corner of the 16 registers that
  u_regfile.g_matrix[33].u_gate.u_icg_clone1 (ICGx8DC, the kit's strongest
  gate) drives across about 40 um; a session at TT on the final parasitics
  read 61.26 ps there too, and 58.2 ps at the next worst gate's sinks, with
  every other gate under 57 ps. Since the gate cannot grow, a third ECO
  session (``flow/scripts/top_eco_clock.tcl``, commit ``aa301c5``) loads the
  typical and the fast corner and takes a gate whose sinks read over 58 ps
  one flavour faster, keeping the swap where they fall under 59 ps and hold
  stays met: u_regfile.g_matrix[33].u_gate.u_icg_clone1 61.3 -> 58.4 ps and
  u_regfile.g_matrix[20].u_gate.u_icg_clone1 58.2 -> 56.3 ps, both LVT to
  SLVT, worst hold +1.3 ps before and after (top-eco-12).
- Own checks on top-final-9: flat timing all met (setup +4.4 ps at SS,
  +180.3 ps at FF; hold +15.4 ps at SS, +1.3 ps at FF, checks-flat-11);
  clk_core 306.9 to 386.0 ps, skew 79.1 ps (checks-clock-9); gate V1 report
  0 and 0 on the final database.
- top-signoff-11 (full, ``--record``, on top-final-9 with the pending list
  of ``aa301c5``): **SIGNOFF OPEN**, 28 passed; open: slack.

  .. code-block:: text

     PASS  clocks       15 of 15 items passed, 2964 s
     PASS  drc          3 of 3 items passed, 4115 s
             note: the deck ran on 141 of the die's 704 windows; --seed draws others
     PASS  mutants      2 of 2 items passed, 4130 s
     SIGNOFF OPEN courser_tfe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

  Clock-pin slew 58.4 ps at TT; IR drop 1.77% VDD, 1.73% VSS; 191.2 mW; the
  slack misses are the rows of ``signoff/pending``: res_toggle setup -32.9,
  -34.1 and -30.3 ps at SS, and the ``tool:`` rows of the lanes' port
  budgets.

A trial top on the lane of lane-signoff-6 (scratch worktree, from synthesis)
reached global route with +26.1 ps of setup and +15.4 ps of hold in the flow
mode, the res_toggle crossings included, and no overflow (top-grt-10). Its
detailed route did not converge: 1,971 violations after the seventh pass
(top-route-10), 1,833 of the fifth pass's 2,494 in the die's north-west
20 x 20 um, along the north edge on M2 (end-of-line keep-out, shorts, cut
spacing). That corner of the new floorplan is to be read before the top is
rebuilt on the new lane.

Next: adopt the lane of lane-signoff-6 (``git apply
runs/lane_fourth_pass.patch``), rebuild the top from its views and
floorplan, with the bumps file following the new die (``make top-bumps``),
and sign both levels off again.
