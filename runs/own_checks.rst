Own checks: reset unknowns, scan shift and the lane clock mux
=============================================================

Three of the project's own checks ran for the first time: ``make xcheck`` on
the RTL of ``courser_tfe``, and ``make scan-shift`` and ``make mux-check`` on
the placed lane (``build/tfe_lane/3_3_place.odb``, written out as a netlist by
``write_verilog``). Each target first runs its script on a bad input, which
must fail, and then on the design. All simulations are four-state, in Icarus,
with zero-delay cell models. The netlist runs take the platform's RVT models
renamed to the LVT and SLVT cells that the netlist uses, generated in the
build folder for each run.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - bad input
     - result
   * - ``xcheck``
     - RTL, both resets at their minimum length
     - pass, no unknown control output in 1.5 us after release
     - no reset asserted
     - fails, 16 unknown outputs at release
   * - ``scan-shift``
     - placed lane, 4 chains
     - pass, every chain exactly its length
     - chain 0 shortened by five flops in the netlist
     - fails, first bit after 311 cycles, 79 of 128 bits wrong
   * - ``mux-check``
     - placed lane, 400 selects 16.0 to 47.6 ns apart
     - pass
     - selects 1 to 6 ns apart
     - fails, 58 ps pulse, both gates open 40 times

Reset unknowns
--------------

The harness starts every flop unknown with all clocks running, asserts
``rst_core_n`` for 16 core cycles and ``rst_lane_n`` for 16 clk_b cycles
together, and then checks ``pkt_in_ready``, ``pkt_out_valid``, every
``frw_strobe``, every ``frw_word`` and ``scan_out`` on every change until
1.5 us after the lane resets end. Meanwhile valid beats run into all lanes, a
``READ`` of ``STATUS`` is answered and a ``CLK_SEL`` write moves lanes 4 to 7
to clk_b. ::

   core reset released at 19.100 ns
   lane resets released at 24.428 ns
   response words 3, frw strobes 0, unknowns 0
   XCHECK PASS

Note that Icarus is optimistic on RTL. An unknown condition takes the
``else`` branch and an unknown case selector takes the default, so the core
outputs stayed known even in a trial run without a core reset. The check
therefore means most on a netlist, where the gates propagate unknowns.

As a trial of the netlist path we ran the same harness on the top's RTL with
the placed lane netlist in place of ``tfe_lane`` (``--cell-models``, about 8
minutes for 0.4 us). The Farrow outputs were known from release, but all 32
lane scan outputs stayed unknown::

   unknown scan_out 00000000xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx at 24.428 ns

Each chain ends on a flop that has no reset (a held result bit or a captured
update word bit), and in functional mode ``scan_out`` is that flop's output.
It stays unknown until the first block or the first update arrives. This is
open. Either the chain ports are gated with ``test_mode`` in the lane, or the
chains end on reset flops, or the specification declares ``scan_out``
undefined outside test mode.

Scan shift
----------

``scripts/scan_shift.tcl`` traces every chain in the database from its
``scan_in`` port through the SI and QN pins of the SDFH flops, and through any
buffers and inverters, to a ``scan_out`` port. It counts flops and inverters
and checks that every scan flop is on a chain. Because SDFH drives only QN,
each flop inverts, so a chain of odd length inverts. With ``test_mode`` and
``scan_en`` at 1 and scan_clk running, every chain gets its own pattern (a
walking one and the chain number, then 104 bits of an LFSR seeded by the chain
number). The first known bit at each ``scan_out`` must come after exactly the
chain's length, and the next 128 bits must match the pattern with the
chain's polarity.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverting
     - first bit after
     - wrong bits
   * - 0
     - 316
     - no
     - 316
     - 0
   * - 1
     - 317
     - yes
     - 317
     - 0
   * - 2
     - 317
     - yes
     - 317
     - 0
   * - 3
     - 317
     - yes
     - 317
     - 0

All 1,267 scan flops are on the four chains, with no buffer or inverter
between them.

Clock mux
---------

clk_a (0.889 ns) and clk_b (1.333 ns) run free with a 123.457 ps offset. Their
edges lie on 500 fs grids that never meet, so the phase between them walks
through every value. ``clk_sel`` changes 400 times at the lane pin, starting
on clk_a, with random gaps from 16 to 48 ns and 30% of them within 1 ns of
the 16 ns rule (132 gaps, the shortest 16.007 ns). The script follows the OR3
output ``u_clock_mux/u_merge`` and the two sample-clock gates. A switch ends
with the first full high pulse of the new clock.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - selects to clk_b, to clk_a
     - 200, 200
     - 200 each
   * - shortest lane clock pulse, high or low
     - 444.500 ps
     - 444.5 ps
   * - worst switch to clk_a, end of first pulse (first edge)
     - 6.33 (5.83) clk_a cycles
     - 8
   * - worst switch to clk_b, end of first pulse (first edge)
     - 4.79 (4.29) clk_b cycles
     - 8
   * - switches not complete, old pulses after the new clock, both gates open
     - 0, 0, 0
     - 0

The first edges agree with the specification's worst cases of 6.0 and 4.3
destination cycles. To show what happens closer than the rule we ran the same
400 selects at shorter gaps:

.. list-table::
   :header-rows: 1

   * - gaps
     - shortest pulse
     - switches not complete
     - both gates open
     - result
   * - 6 to 15 ns
     - 444.5 ps
     - 0
     - 0
     - pass
   * - 4.5 to 6 ns
     - 444.5 ps
     - 144
     - 0
     - fail
   * - 3 to 4.5 ns
     - 444.5 ps
     - 362
     - 17
     - fail
   * - 1 to 6 ns (self-test)
     - 58.0 ps
     - 265
     - 40
     - fail

Below about 6 ns a switch is overtaken before the new clock starts, and below
the mux's busy time of 4.4 ns both gates open together and short pulses
appear, as the specification predicts. The 16 ns rule leaves a wide margin.

Scan shift at the top
---------------------

``make scan-shift-top`` runs the same script on ``courser_tfe``. The trace
now follows a chain through a hard macro: a chain that enters
``u_laneK/scan_in[j]`` goes on at ``u_laneK/scan_out[j]``, and the lane's
chain report, written from the lane database in the same run, adds the
lane chain's flops and polarity. Every chain of every lane instance must be
on exactly one top chain. The simulation takes the whole top netlist, with
the lane netlist as ``tfe_lane`` in all eight instances and the testbench
model of ``fakeram_256x64``, so all 40 chains and their 18,885 flops shift
through real gates in one run. Resets are held inactive, ``test_mode`` and
``scan_en`` are high, scan_clk has a 5 ns period, and clk_a, clk_b and
clk_core run free.

We ran it on the placed top of run top-place-4
(``build/courser_tfe/3_place.odb``) with the routed lane
(``build/tfe_lane/6_final.odb``). The lane netlist written from that
database matches the lane's ``6_final.v`` line for line once the fillers
and taps are dropped. ::

   chain  flops inverting first bit compared  wrong  through
       0    316         0       316      128      0  u_lane0 chain 0  ok
       1    317         1       317      128      0  u_lane0 chain 1  ok
       2    317         1       317      128      0  u_lane0 chain 2  ok
       3    317         1       317      128      0  u_lane0 chain 3  ok
     ...
      28    316         0       316      128      0  u_lane7 chain 0  ok
      29    317         1       317      128      0  u_lane7 chain 1  ok
      30    317         1       317      128      0  u_lane7 chain 2  ok
      31    317         1       317      128      0  u_lane7 chain 3  ok
      32   1093         1      1093      128      0  -                ok
      33   1094         0      1094      128      0  -                ok
      34   1093         1      1093      128      0  -                ok
      35   1094         0      1094      128      0  -                ok
      36   1094         0      1094      128      0  -                ok
      37   1093         1      1093      128      0  -                ok
      38   1094         0      1094      128      0  -                ok
      39   1094         0      1094      128      0  -                ok
   SCAN SHIFT PASS

The rows left out read the same for lanes 1 to 6. The self-test breaks the
first chain that has flops of its own in the top netlist, chain 32, where
flop 10 takes its scan input from flop 4. It failed as it must, with the
first bit after 1,088 cycles and 79 of 128 bits wrong, while the other 39
chains passed. With the same script the lane alone on its routed database
gave the table of the placed lane above, and its self-test failed on
chain 0.

The longest chain sets the run at 1,223 scan_clk cycles (6.1 us). Each
simulation takes about 6 minutes on one thread and 2.7 GB, and the target
takes 12 to 13 minutes with its self-test. The target reads the two databases as
they are and does not rebuild them. For sign-off it takes the routed top
with ``TOP_CHECK_ODB=build/courser_tfe/6_final.odb``.

Not checked yet
---------------

The cell models have no delays and no timing checks, so a metastable first
stage of the mux is not simulated, and the pulse widths are those of the
source clocks. The mux check has not been run here on the routed lane.
The top's chains were shifted on the placed top only, and the reset check on
the full top netlist waits for the top's layout. Capture (``scan_en`` low)
is not simulated.
