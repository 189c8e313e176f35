Frame bank register names
=========================

Sign-off's register check could not pair the reader's frame banks, so the
lane carried a ``[[retimed]]`` entry for ``u_reader.active_bank`` and
``u_reader.bank_frame``, resting on random runs and the equivalence proof.
Without the entry the check failed::

    fail registers: 969 of 5350 registers' next states differ from the RTL:
      u_reader.bank_frame[0][100], ...
    note: 34 registers of the final netlist have no partner: scan_lockup_0_core_clk,
      scan_lockup_1_core_clk, u_reader.bank_frame[0][488], ...
    unmatched registers u_reader.active_bank, crossing_valid, event_missing_frame,
      event_stale_frame, idle_valid

The cause was a renumbering. The check reads the two banks
(``logic [503:16] bank_frame [2]``) as a memory and names each bank's bits
from 0, while synthesis keeps the declared numbering. Bits 16 to 487 were
paired with the wrong partner, bits 488 to 503 had none, and every register
fed from the idle tag (the bank select among them) could not be judged.
Nothing was lost in synthesis or layout: the netlist holds every bank bit
under its RTL name.

Each bank is now declared from bit 0, with bank bit i holding frame bit
F[i + 16]. The function is unchanged, and the bench runs ``workload``,
``recover``, ``link_errors``, ``skewmax`` and ``relock`` pass on the RTL. The
register check then proved the final lane with no entry::

    PASS  rtl          6 of 6 items passed, 134 s
      note: not a full proof: 53 of 16089 compare points rest on 20000 random
      cycles (u_linear.gain_product_high[10], ...)

The 53 points that rest on random cycles are the multiplier product
registers, as before.
