Integration notes
=================

``courser_tfe`` is handed to the DSP top as one hard macro of about
320 x 213 um in ASAP7. Inside it, eight copies of the lane partition
``tfe_lane`` stand along the south edge, and the top's own logic and the
eight history SRAMs fill the north band. The macro routes up to M7 and
leaves a third of the M7 tracks free for the DSP. Ports, registers and
packets are specified on the interface page, and the floorplan, clocking
and budgets in the specification.

Views
-----

The Makefile builds every view from a clean checkout. None of the layout
views exists yet, because the flow has not reached routing.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - the routed top with the eight lanes merged
     - not built yet
   * - LEF
     - outline, pins, obstructions up to M7 with the M7 reserve left open
     - not built yet
   * - Liberty
     - one per mode (func_a, func_b, shift) and corner (SS at 0.63 V and
       100 C, FF at 0.77 V and 0 C)
     - not built yet
   * - netlist
     - Verilog of the top and of ``tfe_lane``, with scan chains
     - not built yet
   * - SPEF
     - one per corner, for the top and for the lane
     - not built yet
   * - SDC
     - one per mode, as used for sign-off
     - being written
   * - mux check
     - four-state simulation of the routed lane with both sample clocks
       free-running, at least 200 selects each way
     - not run yet
   * - lane insertion
     - clock insertion of every lane in func_a and func_b
     - not measured yet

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
run on different clocks. A lane's insertion in func_a and in func_b differ
by at most 40 ps, so the demux and resampler clocks of that lane can be
balanced to one figure. The per-lane figures will come with the views.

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

At power-up, start all clocks and hold ``rst_core_n`` and every bit of
``rst_lane_n`` low for at least 16 ``clk_b`` cycles (21.3 ns). Both sample
clocks must run during a lane reset, because each lane's clock mux has a
side on each of them and its flops settle only on their own clocks. The
resets can be released in any order. ``CLK_SEL`` is then 0 and every lane
runs on ``clk_a``.

The core accepts its first request word at the third ``clk_core`` rising
edge after ``rst_core_n`` rises. Lane k accepts beats from the third rising
edge of its lane clock after ``rst_lane_n[k]`` rises, and the beat at that
edge is the first of a block.

A core reset alone returns every register except ``CLK_SEL`` to its reset
value, so software must program the block again. The lanes keep running on
their clocks and keep their last Farrow word, and an update on its way to a
lane completes.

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
``WINDOW`` write (58.3 us at N = 256 on ``clk_a``), and ``STATUS`` bit 26
shows it. From then on each enabled lane gets one word per block, counted in
``WORDS<k>``.

Switching a lane's clock
------------------------

Write ``CLK_SEL`` with bit k changed. The change is applied once 16 core
cycles have passed since the lane's last applied change, and ``STATUS`` bits
15:8 show it. The lane's clock switches within 6 cycles of the new clock,
and the DSP moves the lane's demux and resampler to the same clock. Lane k is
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

M7 reserve
----------

One third of the M7 tracks, over the whole outline, is left free for the
DSP's cross-chip buses. The macro blocks M7 in regular stripes and leaves
the rest open, so the LEF shows the free tracks. The DSP may route over the
macro in those tracks only, since M8 and M9 carry the macro's supply grid.
The stripe pitch is set by the top's floorplan stage, which is not built
yet.

Power
-----

The macro's grid runs to M9 and is fed at bump sites in a regular array,
with half the pitch over the north band and one VDD and one VSS site over
each of the four SRAM pairs. Each SRAM is counted at 5 mW, so a pair draws
10 mW in about 40 x 42 um. The static IR drop is held to 2.5% at the top and
0.5% in a lane, and both figures assume supply at exactly those sites, so
the DSP's bumps or straps must land on them. The top's floorplan stage
writes the list of sites, and the hand-off carries it.

Port budgets
------------

The port budgets are given in the specification (Port budgets) and set in
the SDC of each mode. They count from the mean clock arrival at the port
registers, so the DSP side owns the rest of each period. For example, in
func_a a sample beat may reach ``lane<k>_smp_data`` up to 0.444 ns after the
mean arrival of ``clk_a`` at the lane's input registers, and a Farrow word
leaves the macro's pins at least 0.400 ns before the next such edge. Every
port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.
