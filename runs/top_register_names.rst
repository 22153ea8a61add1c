Top synthesis with register names kept (top-synth-names-1)
==========================================================

The full sign-off of run top-signoff-1 failed its rtl check, which compares
the final netlist with the RTL register by register::

  registers  3140 of 8805 registers' next states differ from the RTL:
             u_estimator.u_cordic.g_step[0].next_y[25], u_regfile.g_matrix[10].entry, ...
  macros     8 of 3024 macro inputs differ from the RTL: u_estimator.u_hist7.u_ram/we_in, ...
  note: 228 registers of the RTL have no partner: u_estimator.u_unwrap.pick_offset[41], ...

None of it was a functional difference. Synthesis had removed 69 RTL
registers, and every register fed by one of them could not be paired.
Equal registers were merged: the low bits of the register file's decoded
address (member and matrix_index), the window's valid pipeline and the fit's
step counter, the history's write enable (which drives every SRAM's we_in),
the sign-extension bits of the unwrap offsets and CORDIC bits that ABC found
equal (rotated_y[24] and [25], next_y[0] and next_x[0] of the first step, the
low angle bits of steps 1 to 3). Registers that settle at a constant were
folded as well. The check pairs those that settle at 0, but 17 CORDIC angle
bits settle at 1 or follow one that does (bit 17 of step 0, bit 6 of step 1,
bit 2 of step 2 and bit 0 from step 3 on). The remaining 159 unpaired names
(fill_counts against lane_count, three matrix entries) were renames that
resolved once their inputs were paired.

The fix is a canonicalize hook, flow/courser_tfe/keep_registers.tcl. It puts
keep on every register, which stops the merging, and an initial value of 0,
which lets constant folding remove only registers that stay at 0. Registers
with unread bits (the receivers' power totals below bit 9, the last CORDIC
steps) are found on a flat copy and left to the usual trimming, so the
netlist keeps no dead register and the registers keep their usual names.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - flip-flops
     - rtl check
   * - before (top-signoff-1)
     - 40,590
     - 11,407.8
     - 8,799
     - 3,140 registers and 8 macro inputs not shown equal, 75 min on the routed top
   * - after, synthesized netlist
     - 40,330
     - 11,401.6
     - 8,866
     - every register, output and macro input proved, 2 min

The check ran with ``--only rtl`` on the synthesized netlist (a copy of the
sign-off configuration whose files name that netlist), so the routed top
built from it has not been checked yet. The hook is therefore off by default
and taken with ``make TOP_KEEP_REGISTERS=1``; the two pending rows of the
rtl check stay until a routed top built that way passes the check in a full
run. Without the initial value the 17 constant angle registers are folded
again and 203 registers are reported different. The packet engine's state
register is no longer recoded to one-hot, because keep stops the state
machine extraction.
