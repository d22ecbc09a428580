Verification: bench, coverage and mutants
=========================================

The testbench has ten runs (``design.json``), written from the specification and checked against
the reference model's case vectors. At commit 7bc8999 all ten pass on the RTL in the sign-off
command's bench check (14 of 14 items), with 100% throughput in the workload's steady window and a
successor latency of 6 cycles.

Coverage: the slice's whole sign-off run (commit 8d5cd18, killed later in the run, see
``runs/signoff.rst``) passed its coverage check, 3 of 3 items. Coverage of the whole design at the
top has not been run since.

Mutants, drawn over the whole design at the top (``signoff run signoff/ats_top.toml --only
mutants``):

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - first bench (commit 8a29a57)
     - 19
     - 13
   * - every queue, table and encoder range driven (commit 7bc8999)
     - 25
     - 19

The survivors of the second run, and why each stands:

* ``ats_regfile_128x64`` forwarding stuck off in a queue bank of slice 1. A queue bank never reads
  and writes one slot in the same cycle (a new head is read one cycle after its write at the
  earliest), so no input sequence shows this mutant. The forwarding serves the flow-state memories.
* ``s_axi_rdata`` bit 26 of its reset value. The bench does not look at read data outside a read
  response. A test that reads ``s_axi_rdata`` after an AXI reset, before the first read, would
  catch it.
* Two mutants of the eligibility compare in ``ats_slice_heads`` (one bit of one class's copy of
  ``now``, and one bit of the difference). They need a head time that differs from ``now`` in
  exactly that bit when the flag is computed, which the short runs don't reach.
* The epoch shift of the flow age bits in slice 1. It needs a flow of slice 1 that stays idle over
  two epoch boundaries and then sends, with the bucket left in the future.
* The register bank's guard against a second table command while one is in flight. It needs an AXI
  reset during a table command followed by a table command in the first cycles after the reset.

Each of these is a missing test, not a design change, and stays listed in ``signoff/pending``.
