Fourteenth pass: the lane clear hold and the release build of main
==================================================================

The thirteenth pass (``intake_repair.rst``) left main with the result-intake
repair in its RTL and no top of that RTL routed clean. This pass mended one
more fault of the lane clear (design review F5), made the tool rows check
read a top's path files, and ran the release build of main.

The lane clear hold (F5)
------------------------

A clear event that had to wait past the 32-cycle clear for a free window
slot released the lane in the cycle it was injected, while the event zeroes
the lane's fill count only at the lane-state load, six cycles later. For
those cycles the lane read full, so ``STATUS`` showed bit k and bit 26 set,
the arbiter could grant the lane, and a word could be built for the other
lanes from a theta that still held the cleared lane's sums. The window now
reports each clear event's load (``clear_done``), and the fit holds
``lane_hold`` from the start of the clear until then (``20e0793``).

The bench test ``clear_refill`` (chained as
``reset_lane,clear_storm,clear_latency,clear_refill``) changes lane 7's
select at ten placements and resets it at eight, against a burst of results
of lanes 0 to 6, reads ``STATUS`` every six core cycles and watches the
other lanes' strobes. On the RTL before the mend (bench-f5-1)::

   55272.263 ns: STATUS reads 047f00ff 63.0 ns after lane 7's clear started, before its window can refill

It trips at 14 of the 18 placements there, at ``TIMING_BITS`` 6 and 7, and
passes on main's RTL at both, with all twelve bench runs passing. The
bench's own word matching accepts the faulty word, since it allows lane 7's
state from before the clear, so only the new checks catch this fault.

Tool rows check on a top
------------------------

The check had read only the lane's path files. A sign-off run of the slack
check alone, from a scratch configuration outside the repository, on the
earlier trial's routed top (top-slack-probe-1) gave the first top files. They
carry a record kind the lane's lack (``macro_pin``, the SRAMs' pins), and
``report.json`` gives the sum of failing slacks to two decimals, so the
check failed on both. ``3a8851e`` reads the kind and compares each figure to
the decimals that sign-off gives. On the probe every failing endpoint under
the eight rows is a named lane port.

The release build (make-signoff-6)
----------------------------------

``RECORD=1 make signoff`` on a clean clone of main with an empty ``build/``
and an empty ``HOME``, started at ``20e0793`` at 06:48. The clone was moved
forward to ``ebfd2a7`` (bench and documents) before the lane's sign-off
started and to ``3a8851e`` (tool rows check) during the top's global route;
neither change is an input of the layout.

- Lane (lane-build-17, 28 min at 8 threads): 0 violations in the router's
  report, ``6_final.def`` equal byte for byte to lane-build-16's. Sign-off
  beside the top's build: **SIGNOFF PASS**, 27 passed, setup +16.1 ps,
  hold +8.8 ps, 13.809 mW (lane-signoff-15).
- Top placement (top-place-14): HPWL 366,358 um, legalized 383,308 um
  (386,654 um in top-place-13); flow mode at SS before the tree, setup
  +15.0 ps.
- Trees and repair (top-cts-42): setup +0.2 ps, hold +8.0 ps in the flow
  mode.
- Global route (top-grt-35): overflow 0 on every layer, setup +15.3 ps and
  hold +8.7 ps after its repair.
- Detailed route (top-route-29, 83 min at 12 threads): violations after
  each pass::

     21148 5474 4313 666 213 86 59 59 6 6 6 2 2 1 1 1 0

  The last ones lay at the same kind of spot as in top-route-24, near
  (125.4, 171.0) and (195.6, 159.2) um, each among 45 to 65 small logic
  cells in 4 x 3 um. The route repair had nothing to do (0 violations).
- The history padding of ``20e0793`` (``flow/scripts/top_padding.tcl``)
  matched 460 cells, the ones that keep the history's name after flat
  synthesis: its registers and clock gates. The unnamed logic cells at the
  hot spots are not among them, so the padding did not reach the cells it
  was written for, and the clean route of this run does not show that it
  helps.
- ECO (top-eco-26): 19 setup swaps, 3 slew swaps, 3 hold swaps, 8 of 16
  verified hold swaps, no clock-gate swap, 2,067 SLVT cells to LVT; the
  flow mode read +4.9 ps setup and +6.1 ps hold after the swaps. No
  endpoint was under its hold target, so the hold-buffer session put in no
  cell and ran no route. The recipe then stopped on the missing router
  report. ``cc4936e`` lets the stage pass without a report only when the
  session's log says that no endpoint was under its target, and
  ``make signoff`` was started again in the same clone at 09:44: the lane
  and the top up to the route were up to date, and the ECO ran again from
  the routed database.

Sign-off: the lane passes (lane-signoff-16); the top is SIGNOFF OPEN on the eight tool rows alone, 28 checks passing (top-signoff-32); the tool rows check passes; the abstract check fails because the top outline is one row taller than 1.0 (checks-abstract-5). Figures are in the README and runs.csv.

.. image:: courser_tfe_signoff_6.png

The top of make-signoff-6 (top-final-26), drawn by
``make runs/courser_tfe_signoff_6.png`` with ``PICTURE_ODB`` set to its
``6_final.odb``.
