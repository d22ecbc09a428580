Verification: bench, coverage and mutants
=========================================

The testbench has ten runs (``design.json``), written from the specification and checked against
the reference model's case vectors. At commit 7bc8999 all ten pass on the RTL in the sign-off
command's bench check (14 of 14 items), with 100% throughput in the workload's steady window and a
successor latency of 6 cycles.

Coverage of the whole design from all ten runs (``--only coverage`` at the top, commit 7bc8999):
99.3% of lines (594 of 598) and 97.4% of branches (187 of 192), with no exclusion. What stays
uncovered: the AXI slave's ``default`` state arm, which no input reaches; the arrival-time rebuild
when the stamp's low 39 bits wrap; the forwarding mux of the queue memories; TABLE_INDEX writes
with strobe byte 0 or 1 clear.

The bench's faults found on the way, none of them in the RTL: the arrival stamp was taken one cycle
early (frames with a zero residence time showed false mismatches), the drain waited for dropped
entries, and the register test's flow word was also used by the random traffic, which put one flow
in two queues. The ten runs take 39.2 s together under the sign-off command on a loaded machine,
against the 40 s that the command allows them.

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
* ``s_axi_rdata`` bit 26 of its reset value. Read data means nothing while ``s_axi_rvalid`` is low,
  and the interface specification gives it no reset value, so no test of the specification sees
  it.
* Two mutants of the eligibility compare in ``ats_slice_heads`` (one bit of one class's copy of
  ``now``, and one bit of the difference). They need a head time that differs from ``now`` in
  exactly that bit when the flag is computed, which the short runs don't reach.
* The epoch shift of the flow age bits in slice 1. The epoch run checks one flow a port across an
  epoch change and passes, so the mutant sits on another flow index. Checking all 512 flows of
  every port took the run from 2.5 s to 13 s, beyond the time the runs may take together.
* The register bank's guard against a second table command while one is in flight. A request can
  meet a running table access only after an AXI reset, and the 8-cycle minimum reset outlasts the
  6-cycle access, so no input within the specification reaches it.

Each of these is a missing test, not a design change, and stays listed in ``signoff/pending``.
