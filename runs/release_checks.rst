Release checks against 1.0: lane insertion and abstracts
========================================================

A user of release 1.0 must be able to drop a later release in. The DSP
balances each lane's demux and resampler clocks to the lane insertion table of
the hand-off, and its floorplan reads the lane's abstract and the top's
hand-off LEF with its 28 M7 openings. Two checks hold a new build to 1.0's
figures. ``make insertion-check`` compares the build's insertion table with
1.0's, and ``make abstract-check`` compares both LEFs with a summary of 1.0's.
Both references sit in ``tests/cases/`` beside the damaged inputs of their
self-tests, since they are the golden files of these checks. No LEF is
committed, only the generated summary.

Lane insertion
--------------

The table is what ``scripts/handoff_insertion.py`` writes from flat timing's
``ports`` lines: for each of the eight lanes, in func_a and func_b at SS and
FF, the minimum, mean and maximum clock arrival at the lane's 290 port
registers (257 sample and 33 Farrow registers). ``scripts/insertion_check.py``
reads every line of both tables. A lane whose mean moves by more than 5 ps in
any mode and corner fails, and so does a missing entry, a changed register
count or a register-set line that differs from 1.0's (a table made with
``--all-registers``). A line that does not parse gives an ``ERROR`` and exit
status 2. An entry that 1.0 did not ship is listed as a note and not compared.
The tables give 0.1 ps, so a move of 5.0 ps passes and 5.1 ps fails.

The reference, ``tests/cases/release_1.0_lane_insertion.txt``, is
``build/handoff/courser_tfe/lane_insertion.txt`` of run handoff-10
(make-signoff-2 at commit ``2cf9314``), copied unchanged below a two-line
header that names the run.

The check belongs after flat timing. ``make insertion-check`` writes the table
from ``build/checks/flat`` with the hand-off's own command
(``HANDOFF_INSERTION``) into ``build/checks/insertion/`` and compares it, and
``make signoff`` runs it right after ``flat-timing``. ``make handoff`` also
checks the table it ships, as its last step after the read-back, so a moved
table never passes as a hand-off. The self-test (``make
insertion-self-test``) damages copies of the reference with
``tests/cases/insertion_damage.py`` and needs no build, so it runs in ``make
test`` beside the crossing check. It takes about 1.5 s.

Abstracts
---------

``scripts/abstract_check.py summary`` reads each LEF statement by statement
and writes one line per library statement, outline statement (CLASS, FOREIGN,
ORIGIN, SIZE, SYMMETRY), pin port shape (name, direction, use, layer and
rectangle), obstruction rectangle and M7 opening, in um. An omitted ORIGIN,
SYMMETRY or FOREIGN point is written as its LEF default, so that a LEF that
leaves them out reads the same as one that writes them. An M7 opening is a
stripe of the full height between the M7 obstructions, counted as the
read-back counts it. Any statement outside this set, a RECT without four
numbers, a second PIN of one name, a file cut short before ``END LIBRARY`` or
a missing file gives an ``ERROR`` and exit status 2.

``compare`` makes the same summary of the new LEFs and fails on any
difference from 1.0's, grouped by outline, pin, obstruction layer and M7
openings. Obstructions are compared too, since they are what the DSP top may
route over. The target reads the LEFs that the hand-off ships
(``ABSTRACT_LANE_LEF``, ``ABSTRACT_TOP_LEF``), and first makes sure that the
shipped lane LEF is the one the top was built with
(``build/courser_tfe/views/tfe_lane.lef``). ``make signoff`` runs it after
``handoff``. Its self-test damages the shipped LEFs with
``tests/cases/abstract_damage.py``, so it needs the build and stays out of
``make test``.

The reference, ``tests/cases/release_1.0_abstracts.txt``, was made from
handoff-10's LEFs with::

   python3 scripts/abstract_check.py summary --lane build/handoff/tfe_lane/tfe_lane.lef \
     --top build/handoff/courser_tfe/courser_tfe.lef \
     --run "handoff-10 in make-signoff-2 at commit 2cf9314" --out tests/cases/release_1.0_abstracts.txt

It agrees with handoff-10's read-back: 2,483 signal pins and VDD and VSS on 16
M9 straps each, and 28 M7 openings from 1.068 to 4.096 um wide, 110.072 um in
all.

.. list-table:: What each abstract holds at 1.0
   :header-rows: 1

   * - macro
     - size, um
     - symmetry
     - pins (supply)
     - port shapes
     - obstruction layers
     - M7 openings
   * - ``tfe_lane``
     - 34.236 x 146.340
     - none
     - 414 (2)
     - 466
     - M1 to M6 and the six threshold-voltage layers
     - M7 not blocked
   * - ``courser_tfe``
     - 324.864 x 220.590
     - X Y
     - 2,485 (2)
     - 2,515
     - M1 to M9
     - 28

Runs
----

All four runs used commit ``11ef5c0`` in a worktree whose ``build/`` holds
copies of release 1.0's ``build/checks`` and ``build/handoff`` (make-signoff-2)
and reads 1.0's routed builds. For the damaged runs we edited copies in the
build folder. In ``build/checks/damaged_flat`` the func_b FF result has lane
5's port-register line moved 6.0 ps later (mean 239.6 to 245.6 ps). In
``build/checks/damaged_abstract`` the top's LEF has its second M7 opening one
M7 track (64 nm) narrower.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - checks-insertion-1
     - ``make insertion-check``
     - self-test fails on all four tables; PASS, 32 entries, largest move +0.0 ps
   * - checks-insertion-2
     - ``make insertion-check HANDOFF_FLAT=build/checks/damaged_flat``
     - FAIL on lane 5 func_b FF (+6.0 ps), make stops
   * - checks-abstract-1
     - ``make abstract-check``
     - self-test fails on all four inputs; PASS
   * - checks-abstract-2
     - ``make abstract-check ABSTRACT_TOP_LEF=build/checks/damaged_abstract/courser_tfe.lef``
     - FAIL on the M7 openings and the M7 obstruction, make stops

In checks-insertion-1 the table written from flat timing is byte for byte the
table that handoff-10 shipped, and the check passes on the shipped table too.
The lines from checks-insertion-1 and checks-insertion-2::

   self-test: a lane moved 5.1 ps, a missing lane, another register set and an unparsed row fail; 5.0 ps passes
   FAIL FF lane 7 func_a: missing from build/checks/insertion/self_test/missing.txt
   FAIL SS lane 3 func_a: mean 375.1 ps, at 1.0 370.0 ps, moved +5.1 ps
   FAIL register set: 'all lane registers (the results have no port-register lines)', at 1.0 'the lane's port registers (sample inputs and Farrow outputs)'
   ERROR build/checks/insertion/self_test/unparsed.txt:10: unparsed line: SS 2 290 340,7 370,0 378.1 344.6 373.9 382.0 +3.9
   32 entries against 1.0, largest move +0.0 ps (lane 0 func_a SS), limit 5.0 ps
   INSERTION CHECK PASS

   FAIL FF lane 5 func_b: mean 245.6 ps, at 1.0 239.6 ps, moved +6.0 ps
   32 entries against 1.0, largest move +6.0 ps (lane 5 func_b FF), limit 5.0 ps
   INSERTION CHECK FAIL (1 failure)

The lines from checks-abstract-1 and checks-abstract-2::

   self-test: a lane pin one track off, a narrower M7 opening, a cut RECT and a missing LEF fail
   ERROR build/checks/abstract/self_test/missing.lef is missing or unreadable (No such file or directory)
   FAIL courser_tfe M7 openings: differs from 1.0
   FAIL tfe_lane pin smp_data[0]: differs from 1.0
   ERROR build/checks/abstract/self_test/unparsed.lef:17: unparsed statement: RECT 16.704 0
   ABSTRACT CHECK PASS: both abstracts as at 1.0

   FAIL courser_tfe M7 openings: differs from 1.0
     1.0: opening courser_tfe M7 6.064 10.160
     now: opening courser_tfe M7 6.064 10.096
   FAIL courser_tfe obstruction M7: differs from 1.0
   ABSTRACT CHECK FAIL (2 differences from 1.0)

.. list-table:: Release 1.0's build against the damaged inputs
   :header-rows: 1

   * - check
     - 1.0's build
     - damaged input
   * - insertion, largest move of a lane mean
     - +0.0 ps, PASS (checks-insertion-1)
     - +6.0 ps at lane 5 func_b FF, FAIL (checks-insertion-2)
   * - abstracts, differences from 1.0
     - none, PASS (checks-abstract-1)
     - 2 (M7 openings, M7 obstruction), FAIL (checks-abstract-2)

What was not run
----------------

We did not run ``make handoff``, ``make signoff`` or ``make test`` with these
changes. The hand-off starts three OpenROAD sessions at a time and depends on
the routed builds, which this worktree only reads. Instead we ran the check
that the hand-off recipe now ends with by hand on handoff-10's shipped table
(PASS). For ``make signoff`` and ``make test`` we checked only the scripts'
syntax. ``make insertion-self-test`` ran alone, also on a fresh clone without
``build/``, and passed. CI now has one more step, so a passing run counts 13
steps and not 12.

The insertion table holds SS and FF only. Flat timing also runs TT
(checks-flat-18), but 1.0 shipped no TT insertion, so TT is not held to 1.0.
shift runs on scan_clk and has no lane insertion. Only the means are held,
not the minimum and maximum.

The lane abstract's obstructions cover the lane's cell area (0.061 to
34.085 um across). If 1.1 changes that extent, ``abstract-check`` fails,
although the outline and pins are still the same. Such a change is a change
of the abstract that a 1.0 user sees, so the reference stays as it is.
