Integration notes
=================

``courser_tfe`` is handed to the DSP top as one hard macro in ASAP7, with
an outline of 324.864 x 220.590 um (71,661.7 um2) as the routed database of
run top-final-13 gives it. Eight copies of the lane partition ``tfe_lane``
stand along the south edge, and the top's own logic and the eight history
SRAMs fill the north band. The macro routes up to M7, keeps a third of the
M7 tracks free for the DSP's cross-chip buses, and carries its supply grid
on M8 and M9. Ports, registers and packets are specified on the interface
page, and the floorplan, clocking and budgets in the specification.

Views
-----

``make handoff`` writes every view from the final routed databases of both
levels into ``build/handoff`` and then reads the views back as the DSP top
would (below). The figures on this page come from the hand-off of
top-final-13 and the lane of lane-signoff-7 (run handoff-9).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``courser_tfe/courser_tfe.gds``
     - the routed top with the eight ``tfe_lane`` instances merged
       (209,372 shapes and 178 child cells in the lane structure). The
       kit's ``fakeram_256x64`` has no layout, so its eight instances
       are empty structures that the DSP top must merge from its own SRAM
       layout. ``gds_content.txt`` lists them.
   * - LEF
     - ``courser_tfe/courser_tfe.lef``
     - outline, signal pins, VDD and VSS as the M9 straps, obstructions on
       M1 to M8 with the M7 reserve left open, M9 blocked between the straps
   * - Liberty
     - ``courser_tfe/courser_tfe_<mode>_<corner>.lib``
     - one view per mode (func_a, func_b, shift) and corner (SS at 0.63 V
       and 100 C, TT, FF at 0.77 V and 0 C), each written from that mode's
       constraints, so it carries only that mode's clocks
   * - netlist
     - ``courser_tfe/courser_tfe.v``, ``tfe_lane/tfe_lane.v``
     - final netlists of the top and of the lane, scan inserted, with the
       chain lists ``courser_tfe.chains`` (40 chains: the top's 8,816 scan
       flops in eight, and four through each lane) and ``tfe_lane.chains``
   * - SPEF
     - ``courser_tfe/courser_tfe.spef``, ``tfe_lane/tfe_lane.spef``
     - parasitics of the top and of the lane. The kit has one RC set, so
       the same SPEF serves every corner.
   * - SDC
     - ``courser_tfe/courser_tfe_<mode>.sdc``,
       ``courser_tfe/courser_tfe_<mode>_boundary.sdc``
     - the top's constraints of each mode, resolved to the routed tree, for
       timing the netlist with its SPEF, and the boundary constraints (clocks, port
       budgets, port cases and exceptions) for timing the Liberty view
   * - lane views
     - ``tfe_lane/``
     - GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC of
       the lane partition
   * - mux check
     - ``mux_check/``
     - traces of the four-state simulation of the routed lane with both
       sample clocks free-running and at least 200 selects each way
   * - bump sites
     - ``courser_tfe/bump_sites.toml``
     - the supply points on the M9 straps (see Power)
   * - lane insertion
     - ``courser_tfe/lane_insertion.txt``
     - the table under Clocks, from flat timing
   * - read-back
     - ``readback.txt``
     - what the DSP top's tools read from the views

The read-back (``scripts/handoff_readback.py``) starts a fresh session with
the kit's technology LEF and the hand-off LEF alone, links each Liberty view
in a wrapper whose ports have the macro's pin names, and reads the mode's
boundary SDC. It fails on an unmatched name in the SDC, on a view with an
arc related to a clock of another mode, on a port with a budget but no arc,
and on a pin off its side or an M7 reserve under one third. Before that it
must reject a damaged copy of the hand-off (``tests/cases/handoff_damage.py``).

Outline and pins
----------------

Every signal pin is on M5 at the south or north edge, and the lanes' pins
stand in lane order, lane 0 at the west.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 2,323
     - ``lane<k>_smp_data``, ``lane<k>_smp_valid``, ``lane<k>_frw_word``,
       ``lane<k>_frw_strobe``, ``clk_a``, ``clk_b``, ``scan_clk``
   * - north
     - M5
     - 160
     - ``clk_core``, packet streams, ``rst_core_n``, ``rst_lane_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - whole height
     - M9
     - 16 VDD, 16 VSS straps
     - supply straps 1.6 um wide, 2.4 um apart within a pair, pairs at a pitch of 19.872 um

M7 reserve
----------

The LEF blocks M7 over the whole outline except 28 stripes of the full
height, which are the routing blockages that the top's floorplan put in
place and that no wire of the top enters (run checks-layout-14). The
read-back counts them as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - openings
     - 28, each the full height of 220.590 um
   * - width
     - 4.096 um each, except the west stretch between the die edge and the
       first strap (1.068 um), 110.072 um in all
   * - M7 tracks free
     - 1,718 of 5,076 (33.8%), counting a track on the kit's 64 nm grid as
       free when its whole wire lies inside an opening

The DSP may route over the macro on M7 in those stripes only. M1 to M6 and
M8 are blocked whole, and M9 is blocked between the supply straps.

Power
-----

The grid is fed at 44 VDD and 44 VSS bump sites. Over the lanes they stand
at a pitch of 39.744 um, in a row of eight per net at y = 9.0 um and rows
of four at 48.744, 88.488 and 128.232 um. Over the north band the pitch is
halved, with rows of eight per net at 162.420, 182.292 and 202.164 um, so
each SRAM pair has a VDD and a VSS site of its own. Each bump feeds its
net's M9 strap at three points 6 um apart, and ``bump_sites.toml`` gives
these 132 points per net. The IR figures below hold only with supply at
exactly those points, so the DSP's bumps or straps must land on them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, func_a, sustained workload at TT
     - 193.6 mW: lanes 116.5 mW (14.56 mW each), SRAMs 62.6 mW, the top's
       own cells 14.6 mW
     - top-signoff-17b, lane-signoff-7
   * - supply current at 0.70 V
     - about 277 mA
     - from the power above
   * - power in func_b and in shift
     - 157.5 mW and 79.8 mW (Power by mode, below)
     - top-power-7, top-power-8
   * - static IR drop, top's share (limit 2.5%)
     - 1.75% VDD (12.2 mV), 1.79% VSS (12.6 mV), both at ``u_lane7``
     - top-signoff-17b
   * - static IR drop, lane's share (limit 0.5%)
     - 0.37% VDD, 0.36% VSS
     - lane-signoff-7

The sign-off command takes the power from the testbench's run
``workload_a`` in func_a and counts each lane at the power of the lane's own
run. The SRAM figure rests on the kit's abstract SRAM model with 5 mW per
SRAM set in the sign-off limits, so it and the IR drop are estimates.

Power by mode
-------------

The three modes draw quite different power, and each figure rests on its
own activity. All are at TT with the extracted parasitics of both levels,
and leave out glitch power, since the activity comes from simulation
without cell delays. ``make power-modes`` repeats them from the routed
databases (run power-modes-1).

.. list-table::
   :header-rows: 1

   * - mode
     - top
     - one lane
     - top's own cells, clock network apart
     - SRAMs
     - leakage, top and lanes
     - activity
     - made by
   * - func_a
     - 193.6 mW
     - 14.56 mW
     - 4.9 mW and 9.7 mW
     - 62.6 mW
     - 1.73 mW
     - bench run ``workload_a`` over the whole run (6.36 us), every lane
       valid every cycle once traffic starts
     - sign-off's power check (top-power-6, lane-power-3)
   * - func_b
     - 157.5 mW
     - 10.19 mW
     - 3.8 mW and 9.6 mW
     - 62.6 mW
     - 1.73 mW
     - bench run ``workload_b`` from 2,445.133 to 6,540.109 ns, 12 blocks
       of sustained traffic on ``clk_b`` between the two clock switches
     - sign-off's power check (top-power-7, lane-power-4)
   * - shift
     - 79.8 mW
     - 2.90 mW (2.86 to 2.99)
     - 8.0 mW and 3.2 mW
     - 45.4 mW
     - 1.70 mW
     - random data on all 40 chains at ``scan_clk`` (5 ns) with
       ``test_mode`` and ``scan_en`` high and the other clocks held, 500 ns
       after the chains are full
     - our own simulation of the routed netlists, power by OpenSTA
       (top-power-8)

At the top each lane counts at its own level's figure for the mode. The
SRAMs carry the 5 mW each of the sign-off limits in every mode, 40 mW of
their total. In shift every one of the 18,952 scan flops toggles about
every other cycle, which lifts the top's logic above its func_a figure,
but at 200 MHz the block draws less than half of its func_a power.

The 1.1 build (make-signoff-4, not released; run power-modes-2) draws less
in every mode, with the same activity for each mode as above:

.. list-table::
   :header-rows: 1

   * - mode
     - top
     - one lane
     - top's own cells, clock network apart
     - SRAMs
     - leakage, top and lanes
     - made by
   * - func_a
     - 190.1 mW
     - 13.81 mW
     - 4.7 mW and 12.3 mW
     - 62.6 mW
     - 1.46 mW
     - sign-off's power check (top-power-9, lane-power-7)
   * - func_b
     - 155.8 mW
     - 9.65 mW
     - 3.7 mW and 12.2 mW
     - 62.6 mW
     - 1.46 mW
     - sign-off's power check (top-power-10, lane-power-8)
   * - shift
     - 79.0 mW
     - 2.73 mW (2.69 to 2.82)
     - 7.8 mW and 3.9 mW
     - 45.4 mW
     - 1.44 mW
     - our own simulation of the routed netlists (top-power-11)

The lanes' part falls most (116.5 to 110.5 mW in func_a, each lane from
14.56 to 13.81 mW, a lane with 417 fewer hold buffers and a third of its
SLVT cells). The top's clock network rises
from 9.7 to 12.3 mW in func_a. The 1.1 top has 280 more clock gates (groups
of at most 12 registers), 86 more clock tree buffers and 17 more balance
pads (size-count-11); how the rise splits among them was not measured.
Leakage falls from 1.73 to 1.46 mW, most of it in
the SRAMs' 1.03 mW, which no swap reaches.

Static drop per rail, from our own analysis at the bump sites with each
mode's instance power (runs top-ir-3, top-ir-4, lane-ir-2, lane-ir-3):

.. list-table::
   :header-rows: 1

   * - level
     - func_a, VDD / VSS
     - shift, VDD / VSS
     - share
   * - top
     - 1.72% / 1.78% (sign-off: 1.75% / 1.79%)
     - 0.77% / 0.83%
     - 2.5%
   * - lane
     - 0.37% / 0.37% (sign-off: 0.37% / 0.36%)
     - 0.06% / 0.06%
     - 0.5%

Shift therefore stays well inside both shares. In func_b sign-off reads
1.71% and 1.37% at the top and 0.25% and 0.24% in the lane.

On the 1.1 build the same script reads the top at 1.63% / 1.69% in func_a
and 0.78% / 0.83% in shift, the lane at 0.39% / 0.36% and 0.06% / 0.06%;
sign-off reads the top at 1.66% / 1.70% in func_a and 1.30% / 1.49% in
func_b (power-modes-2, top-ir-5).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - period
     - insertion limit
     - use
   * - ``clk_a``
     - south centre
     - 0.889 ns
     - 600 ps
     - lane clock when the lane's select is 0
   * - ``clk_b``
     - south centre
     - 1.333 ns
     - 600 ps
     - lane clock when the lane's select is 1
   * - ``scan_clk``
     - south centre
     - 5.000 ns
     -
     - every flop in shift mode
   * - ``clk_core``
     - north centre
     - 1.000 ns
     - 350 ps
     - top, SRAMs and packet streams

``clk_a``, ``clk_b`` and ``clk_core`` are asynchronous to each other. Each
lane picks its sample clock through its own glitch-free mux, so lanes can
run on different clocks. The DSP balances each lane's demux and resampler
clocks to the insertion below, which is the same in both modes within a few
picoseconds.

The table gives the clock insertion from the macro's ``clk_a`` pin in
func_a and from its ``clk_b`` pin in func_b to each lane's port registers
(its 257 sample and 33 Farrow registers), with each register's arrival
taken midway between its early and late arrival, and the difference of the
means (func_b less func_a). The figures are flat timing's (run
checks-flat-17), and ``make handoff`` writes them to
``lane_insertion.txt``.

.. list-table:: Lane insertion to the port registers, ps
   :header-rows: 1

   * - corner
     - lane
     - func_a min
     - func_a mean
     - func_a max
     - func_b min
     - func_b mean
     - func_b max
     - difference
   * - SS
     - 0
     - 338.3
     - 367.6
     - 375.7
     - 341.8
     - 371.2
     - 379.3
     - +3.6
   * - SS
     - 1
     - 338.3
     - 367.6
     - 375.7
     - 341.8
     - 371.2
     - 379.3
     - +3.6
   * - SS
     - 2
     - 340.7
     - 370.0
     - 378.1
     - 344.6
     - 373.9
     - 382.0
     - +3.9
   * - SS
     - 3
     - 340.7
     - 370.0
     - 378.1
     - 344.6
     - 373.9
     - 382.0
     - +3.9
   * - SS
     - 4
     - 341.0
     - 370.4
     - 378.5
     - 344.4
     - 373.8
     - 381.8
     - +3.4
   * - SS
     - 5
     - 341.0
     - 370.4
     - 378.5
     - 344.4
     - 373.8
     - 381.8
     - +3.4
   * - SS
     - 6
     - 338.0
     - 367.4
     - 375.4
     - 341.2
     - 370.6
     - 378.7
     - +3.2
   * - SS
     - 7
     - 338.0
     - 367.4
     - 375.4
     - 341.2
     - 370.6
     - 378.7
     - +3.2
   * - FF
     - 0
     - 209.6
     - 235.3
     - 243.0
     - 211.6
     - 237.2
     - 245.0
     - +1.9
   * - FF
     - 1
     - 209.6
     - 235.3
     - 243.0
     - 211.6
     - 237.2
     - 245.0
     - +1.9
   * - FF
     - 2
     - 211.8
     - 237.4
     - 245.2
     - 214.0
     - 239.6
     - 247.4
     - +2.2
   * - FF
     - 3
     - 211.8
     - 237.4
     - 245.2
     - 214.0
     - 239.6
     - 247.4
     - +2.2
   * - FF
     - 4
     - 212.0
     - 237.6
     - 245.4
     - 214.0
     - 239.6
     - 247.4
     - +2.0
   * - FF
     - 5
     - 212.0
     - 237.6
     - 245.4
     - 214.0
     - 239.6
     - 247.4
     - +2.0
   * - FF
     - 6
     - 209.1
     - 234.8
     - 242.5
     - 211.2
     - 236.8
     - 244.5
     - +2.0
   * - FF
     - 7
     - 209.1
     - 234.8
     - 242.5
     - 211.2
     - 236.8
     - 244.5
     - +2.0

The two modes differ by at most 3.9 ps at SS and 2.2 ps at FF, against the
specification's 40 ps.

Port budgets at the pins
------------------------

The port budgets of the specification (Port budgets) count from the mean
clock arrival at the lanes' port registers, the registers at the sample
inputs and the Farrow outputs. The DSP side therefore launches samples and
captures Farrow words on clocks balanced to the mean insertion of the table
above: a demux register of lane k is clocked that long after the edge at
the macro's ``clk_a`` or ``clk_b`` pin. A sample bit may then change from
0 ps after the DSP's edge (hold budget) to 444 ps after it in func_a and
667 ps in func_b (setup budget), and a Farrow word is stable at the pins
from 400 ps (600 ps in func_b) before the DSP's capturing edge. Packets
count in the same way from the mean arrival of ``clk_core`` at the core's
registers, 550 ps each way.

As timed, the budgets count from the mean arrival over every lane register
on the lane clock, 358.5 ps at SS in func_a over the eight lanes (the
reference register of flat timing, run checks-flat-17). The port registers
come 9 to 12 ps after that mean (table above), so a DSP that balances to
the port registers' mean gains that much hold and gives up as much setup
against the figures below.

Take lane 0's sample inputs in func_a at SS. The func_a SS view puts the
latest setup at ``lane0_smp_data[101]``, -15.2 ps against ``clk_a`` at the
macro's pin, and the largest hold at ``lane0_smp_valid``, 191.1 ps. With
the setup uncertainty of 27 ps a sample must reach the pin 889 - 27 + 15.2
= 877.2 ps after the edge at the ``clk_a`` pin, and with the hold
uncertainty of 10 ps it must stay until 201.1 ps after it. The DSP's demux
register is clocked 358.5 ps after that edge, so within the budget the
sample arrives by 358.5 + 444 = 802.5 ps, which leaves 74.7 ps of setup at
the pins, and changes no earlier than 358.5 ps, which leaves 157.4 ps of
hold. On the output side the view gives at most 552.3 ps from the ``clk_a``
pin to ``lane0_frw_word[9]`` with the 5 fF load. The DSP captures 358.5 +
889 = 1,247.5 ps after the edge and needs the word 400 ps before that, at
847.5 ps, which leaves 295.2 ps. These margins are the view's, with the
5% OCV derates of sign-off, and they assume the DSP clocks its registers
at exactly the mean insertion. Flat timing gives the margins inside the
macro on every path.

Two tools read these budgets differently, and the difference explains the
rows marked ``tool:`` in ``signoff/pending``:

- The sign-off command times the top with each lane as its Liberty view.
  Its measure of the mean arrival leaves out the instances of hardened
  blocks, and ``clk_a`` and ``clk_b`` reach no other register, so the
  budgets of the lanes' sample and scan inputs, their Farrow outputs and
  ``scan_out[31:0]`` count from the ideal edge at the port. It reads up to
  -223.1 ps of hold on the 2,088 sample and lane scan inputs, and -119.6 ps
  of output setup on the Farrow outputs and -193.4 ps on ``scan_out`` in
  func_a at SS (run top-signoff-17). The read-back of the views with ideal
  clocks at the wrapper's ports gives the same picture (setup -197.3 ps,
  hold -225.9 ps in func_a at SS, run handoff-9).
- Flat timing reads the top with every lane as its routed netlist and
  parasitics, so it measures these budgets from the lanes' registers. It
  times each of those ports in every mode and corner. The worst figures on
  them are +21.9 ps of hold (a sample input in shift at FF) and +33.4 ps
  of setup (a sample input in func_a at SS), and over the whole macro
  +11.2 ps of setup and +10.4 ps of hold (run checks-flat-17).

Packet and core scan budgets count from registers that both tools see, so
both read them alike.

Latency
-------

The testbench's sustained runs measure a block's last valid beat at the
lane's pins to the ``frw_strobe`` of the word that contains it, worst over
every word of the sustained window.

.. list-table::
   :header-rows: 1

   * - run
     - lane clock
     - latency
     - limit
   * - ``workload_a``
     - ``clk_a``
     - 114.681 ns
     - 160 ns
   * - ``workload_b``
     - ``clk_b``
     - 119.970 ns
     -

Both figures come from the sign-off command's testbench runs of
top-signoff-16, on RTL and on the final netlist of top-final-11 alike. They
were not run on the netlist of top-final-13, whose RTL is the same.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``CLK_SEL``
     - clocks
   * - func_a
     - 0
     - 0
     - 0x00
     - ``clk_a``, ``clk_core``
   * - func_b
     - 0
     - 0
     - 0xFF
     - ``clk_b``, ``clk_core``
   * - shift
     - 1
     - 1
     - any
     - ``scan_clk`` only

Mixed selects work as well. They need no timing mode of their own, because
lanes meet each other and the core only through synchronizers. In shift
mode both sample clocks are gated off inside the lanes and the core runs on
``scan_clk``. ``test_mode`` is static. Set it before the resets are released
and change it only while they are asserted, because the clock gates that it
drives are switched without a handshake.

Resets
------

Every reset asserts asynchronously and is released through a two-flop
synchronizer (``tfe_reset_sync``) in each domain that it clears. The
minimum lengths come from the interface page (Resets), where the
specification shows that they cover the longest chain of clears.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first transfer accepted
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (16 ns)
     - a request word at the third ``clk_core`` rising edge after the
       release
   * - ``rst_lane_n[k]``
     - 16 ``clk_b`` cycles (21.3 ns), on either sample clock
     - a beat at the third rising edge of lane k's clock after the release,
       and that beat is the first of a block
   * - both together
     - 16 ``clk_b`` cycles
     - as above for each

At power-up, start all clocks and hold ``rst_core_n`` and every bit of
``rst_lane_n`` low for at least 16 ``clk_b`` cycles. Both sample clocks
must run during a lane reset, because each lane's clock mux has a side on
each of them and its flops settle only on their own clocks. The resets can
be released in any order. ``CLK_SEL`` is then 0 and every lane runs on
``clk_a``.

A core reset alone returns every register except ``CLK_SEL`` to its reset
value, so software must program the block again. The lanes keep running on
their clocks and keep their last Farrow word, and an update on its way to a
lane completes. ``CLK_SEL`` bit k returns to 0 only while ``rst_core_n`` and
``rst_lane_n[k]`` are asserted together.

Bring-up
--------

Software talks to the block through the packet streams. A request header
holds the opcode in bits 31:28, a tag in bits 23:16 and the address in bits
15:0, for example:

.. list-table::
   :header-rows: 1

   * - request
     - words in
     - words out
   * - write 64 to ``WINDOW``, tag 0x05
     - 0x10050003, 0x00000040
     - 0x10050003
   * - write 0 to ``WINDOW``, tag 0x06
     - 0x10060003, 0x00000000
     - 0x13060003 (status 3, nothing changed)
   * - read ``STATUS``, tag 0x07
     - 0x20070005
     - 0x20070005, status word

The sequence after reset is:

#. Read ``ID`` and check 0x54464531.
#. Write ``CLK_SEL`` with the lanes' sample clocks, and read ``STATUS``
   until bits 15:8 match. This comes first because every applied change
   clears its lane.
#. Write the fit matrix ``M<r>_<c>`` (48 entries) and the weights
   ``WEIGHT<k>``. Each write sets the matrix-dirty flag, which stops all
   words until the commit. ``model/fit_matrix.py`` computes both as software
   would.
#. Write ``OFFSET<k>`` and ``START_LO``, ``START_HI``. They are read only
   when a lane starts, so they must be in place before the next step.
#. Write ``WINDOW`` with N. This clears every lane, and each lane then
   starts on its next result by the start rule.
#. Write ``LANE_ENABLE``.
#. Write ``COMMIT``. The recompute runs (``STATUS`` bit 25) and clears the
   dirty flag.

Words start when every enabled lane's window is full, N blocks after the
``WINDOW`` write (58.3 us at N = 256 on ``clk_a``), with ``LANE_ENABLE`` not
zero, the matrix clean and no recompute pending or running. ``STATUS`` bit 26
shows it. From then on each enabled lane gets one word per block, counted in
``WORDS<k>``.

Switching a lane's clock
------------------------

Write ``CLK_SEL`` with bit k changed. The register file applies the change
once 16 core cycles have passed since the lane's last applied change (a
hold counter loaded with 15 at each change, in ``tfe_regfile``), and never
while ``rst_core_n`` or ``rst_lane_n[k]`` is asserted. A later write within
those 16 cycles is applied when they end, and ``STATUS`` bits 15:8 show the
applied select. The hold keeps the lane's ``clk_sel`` pin steady for 16 ns,
which the mux needs because a second change inside its 4.4 ns busy time
could open both gates.

The lane's mux then stops the old clock and starts the new one. From
``clk_a`` to ``clk_b`` the new clock's first edge comes within 2 ``clk_a``
plus 3 ``clk_b`` cycles (5.8 ns), and from ``clk_b`` to ``clk_a`` within
2 ``clk_b`` plus 3 ``clk_a`` cycles (5.3 ns). The mux check on the routed
lane measured the worst switch at 6.33 ``clk_a`` cycles against 8 and the
shortest lane-clock pulse at 444.5 ps against half a ``clk_a`` period, 444.5 ps (run lane-checks-8).
The DSP moves the lane's demux and resampler to the same clock. Lane k is
cleared, its first result after the change is dropped, and it restarts by
the start rule. Its window is full again N + 1 blocks after the switch, and
its Farrow word holds its last value until then.

While lane k refills, every lane's words stop if lane k is enabled. To keep
the other lanes updating, clear lane k's bit in ``LANE_ENABLE`` before the
switch. Note that theta then leaves out lane k's columns, so an M computed
for eight lanes is no longer a least-squares fit. Software that wants an
exact fit meanwhile writes and commits an M for the remaining lanes, then
restores the full M and lane k's enable bit once ``STATUS`` shows lane k's
window full.

After a lane reset
------------------

While ``rst_lane_n[k]`` is low, lane k drops its beats and drives
``frw_word`` and ``frw_strobe`` at zero, so the resampler sees a zero word
until the next update. Its clock keeps running on the selected sample
clock, and ``CLK_SEL`` is unchanged. An update on its way to the lane, and
any word waiting for it in the core, is dropped. The core holds lane k
cleared during the reset and for 32 core cycles after it.
The counters ``RESULTS<k>`` and ``WORDS<k>`` are not reset. The lane's first
result comes 256 valid beats after it starts taking beats, and from there
the lane refills as after a clock switch, with the same choice about
``LANE_ENABLE``.
