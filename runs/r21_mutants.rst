R21: mutant survivors
=====================

The ``mutants`` check of R18 left five survivors in the slice and four in the
top, the same ones that R04 listed with reasons but without a test or a proof.
Each now has one of two answers: a bench check that fails on it, or a formal
proof that it changes no response that the interface defines, with a twin
that the same proof harness must fail.

Commands, from the worktree root, 2 cores each, the two levels side by side::

  signoff run signoff/mfib_slice.toml --only lock,design,bench,mutants -j 2 --out build/runs_r20/slice_before
  signoff run signoff/mfib.toml --only lock,design,bench,mutants -j 2 --out build/runs_r20/top_before
  make mutant-proofs
  make mutant-proofs-fault
  signoff run signoff/mfib_slice.toml --only lock,design,bench,mutants -j 2 --out build/runs_r20/slice_after
  signoff run signoff/mfib.toml --only lock,design,bench,mutants -j 2 --out build/runs_r20/top_after
  signoff run signoff/mfib_slice.toml --only lock,design,bench,coverage -j 2 --out build/runs_r20/slice_coverage
  signoff run signoff/mfib.toml --only lock,design,bench,coverage -j 2 --out build/runs_r20/top_coverage

Survivors before
----------------

The draw is that of R18 (the RTL has not changed), run at commit b9cf339::

  mfib_slice  PASS  mutants  all: 28 of 30 caught (2 others proved equivalent)
                             control: 17 of 20 caught (1 others proved equivalent)
  mfib        PASS  mutants  all: 28 of 30 caught (2 others proved equivalent)
                             control: 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change, as the check gives it
     - Answer
   * - mfib_slice 22
     - ``mfib_level.sv:331``, ``s3_config_read`` set to 1 in reset (level C)
     - proof ``s3_config_read_reset_set``
   * - mfib_slice 28
     - ``mfib_level.sv:376``, ``s4_config_read`` set to 1 in reset (level A)
     - proof ``s4_config_read_reset_set``
   * - mfib_slice 90
     - ``mfib_mbist_compare.sv:23``, ``rst`` stuck at 0 in ``rst || clear``
       (level A, node bank 0): the record is kept through a core reset
     - ``mbist`` run, status captured in a core reset
   * - mfib_slice 95
     - ``mfib_level.sv:290``, the enable of level B's result memory stuck at 1
     - ``levels`` and ``mbist`` runs, enable counts
   * - mfib_slice 105
     - ``mfib_level.sv:121``, ``rst`` stuck at 0 as the condition of the S1
       register's reset (level A)
     - proof ``s1_reset_dropped``
   * - mfib 2
     - ``mfib_sram.sv:27``, ``mbist_we | mbist_re`` stuck at 1 in the enable of
       slice 0, level C, result memory: enabled in every MBIST cycle
     - ``mbist`` run, enable counts
   * - mfib 19
     - ``mfib_level.sv:121``, the S1 reset condition stuck at 0 (slice 2,
       level B)
     - proof ``s1_reset_dropped``
   * - mfib 105
     - ``mfib_level.sv:233``, ``~s2_node[N_EMPTY]`` stuck at 1 in slice 5,
       level B, which is trie level 16
     - proofs ``walk_bound`` and ``empty_test_dropped_level16``
   * - mfib 109
     - ``mfib_mbist_sequencer.sv:192``, ``state == MARCH`` stuck at 1 in
       ``mbist_we``: writes in the flush
     - ``mbist`` run, enable counts

Tests added
-----------

Four survivors change what reaches an SRAM pin or an MBIST record, which no
check of the bench saw. The SRAM model now counts the cycles in which each
macro's chip enable is high, and the bench reads the counts through
``mfib_fault_pkg``:

- ``levels``: over the 6,624 raw writes and reads of the SEC-DED patterns,
  each macro must be enabled exactly 138 times (69 writes and 69 reads that
  name it), and the six macros of trie levels 16 and 17 never. Mutant 95 reads
  level B's result memory in every cycle (6,732 enables where 138 were due).
- ``mbist``: over the run with planted faults, every macro must be enabled in
  exactly 5,120 cycles, the march's operations. Mutants 2 and 109 both add the
  six cycles of the flush (5,126). Mutant 109 writes the same word that the
  last element left, so the memory contents never differ and only the count
  shows it.
- ``mbist``: after that run, TCK is parked in Capture-DR of MBIST_STATUS, and a
  core reset is applied. The status captured at the next TCK edge, at least
  three cycles after every stage entered reset, must read pass 0, aborted 0
  and no record. done still reads 1, because it crosses into TCK through a
  synchronizer and TCK has not run. With mutant 90 the six node-bank-0 records
  (one a slice) still read failed.

The last check rests on a rule that the interface description did not state:
what a core reset does to the status of a finished run. It now says that the
reset clears done, pass and the records, and that done can read 1 at the next
two rising edges of TCK. The design plan now states that each SRAM is enabled
exactly once for each march operation.

Proofs
------

The other five survivors cannot change a response. ``make mutant-proofs``
(``scripts/mutant_proofs.py``) patches a copy of ``rtl/mfib_level.sv`` with
the mutant from ``tests/mutants/``, places it beside the level as written in a
harness, and proves with SymbiYosys (``abc pdr``) that the two agree in every
cycle from a start of zeros. The SRAMs are cut out, and both copies read the
same free data. This is sound because the harness also asserts that the two
copies make the same accesses (same enables, and while enabled the same write,
address and written data). The level's ``level_id`` is free and held constant,
so each proof covers every level of every slice.

.. list-table::
   :header-rows: 1

   * - Proof
     - Harness and condition
     - Seconds
   * - ``s1_reset_dropped``
     - ``level_pair``, every output and access equal, with resets of two cycles
       or more. The interface asks for ``rst_n`` low for at least two cycles,
       the core reset lasts as long as the synchronized ``rst_n`` is low (16
       cycles after test mode), and the slice's reset is a registered copy of
       it
     - 9
   * - ``s3_config_read_reset_set``, ``s4_config_read_reset_set``
     - ``level_pair``, the walk word's valid bit equal in every cycle and the
       whole word equal while valid. The inputs may differ in the payload of
       invalid words
     - 69, 79
   * - ``invalid_payload_level``
     - the same condition for the level as written against itself, so that the
       levels after the mutated one pass the difference on only in invalid words
     - 72
   * - ``invalid_payload_result``
     - ``result_pair``, the RPF check and the result register: rsp_valid equal,
       rsp_data equal while rsp_valid is high
     - 1
   * - ``walk_bound``
     - ``level_walk``: an active lookup that enters trie level M (0 to 15) in
       its group walk at depth M, or in its source walk started at level 1 to
       8, leaves for level M + 1 under the same rule
     - 2
   * - ``empty_test_dropped_level16``
     - ``level_pair``, every output and access equal, when the words that enter
       obey that rule for level 16, which no active lookup can
     - 3

Mutants 22 and 28 alter only the payload of the invalid walk words that leave
the level during and just after a reset. Such words reach ``rsp_data`` about a
hundred cycles later, while ``rsp_valid`` is low. The check compares every
output in every cycle, so it still counts 22 and 28 as survivors. The proofs
show that no response changes. The check's own proof knows neither the reset
rule nor the walk rule, so it counts the other three as survivors too. The slice's walk output register and the spine
registers copy the word and clear only valid, so they keep both conditions.
The request decoder starts every lookup at trie level 0 in its group walk at
depth 0, which meets the rule of ``walk_bound``. These three steps were read
from the RTL and are not in a proof.

``make mutant-proofs-fault`` runs the same harnesses on seven cases that must
fail, and each did, with a counterexample::

  [mutant-proof] s1_lookup_reset_set: FAIL in 5 s, as expected; s1_lookup set in reset starts a lookup after every reset
  [mutant-proof] s1_reset_dropped_short_reset: FAIL in 6 s, as expected; the S1 register without its reset, under a one-cycle reset
  [mutant-proof] s4_valid_reset_set: FAIL in 6 s, as expected; s4 valid set in reset sends an invalid word on as valid
  [mutant-proof] s4_config_read_reset_set_strict: FAIL in 4 s, as expected; s4_config_read set in reset, compared on invalid walk words too
  [mutant-proof] result_every_cycle: FAIL in 1 s, as expected; rsp_data compared while rsp_valid is low
  [mutant-proof] last_depth_child: FAIL in 3 s, as expected; a child taken at depth 7 breaks the walk position rule
  [mutant-proof] empty_test_dropped_level15: FAIL in 5 s, as expected; the empty-node test dropped at trie level 15, which lookups reach
  MUTANT-PROOF-FAULTS PASS: 7 of 7 failed as expected

The second and fourth show that the proofs of slice 105 and slice 28 need
their conditions, and the last that the harness of top 105 finds the same
mutant at a level that lookups reach.

Results
-------

The after runs were made at commit 9f9017f, with the same draw::

  mfib_slice  PASS  mutants  all: 28 of 30 caught (2 others proved equivalent)
                             control: 19 of 20 caught (1 others proved equivalent)
  mfib        PASS  mutants  all: 29 of 30 caught (2 others proved equivalent)
                             control: 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors left, each proved
   * - mfib_slice
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 19 of 20
     - 22, 28, 105
   * - mfib
     - 28 of 30
     - 29 of 30
     - 18 of 20
     - 19 of 20
     - 19, 105

Slice 90 now fails ``test=mbist``, slice 95 ``test=levels``, and top 2 and
109 ``test=mbist``. Every run of the bench passes at both levels (slice 13 of 13
items, top 15 of 15), with the same figures as before: 1 result per cycle, a
latency of 106 cycles and 5,345 MBIST cycles. The ``mbist`` run now ends at
67 us of simulated time instead of 47 us (about 71,000 of its 90,000 cycles)
and took 2.7 s of wall time, so the ten runs together take about 7.4 s. Coverage
with the new bench is 100% of lines and branches at both levels (slice 166
lines and 63 branches, top 432 and 207). ``make xprop-rtl``, which compiles the
SRAM model with Icarus, passes in both power-up scenarios. The CI steps that run the
bench, ``make function-slice`` and ``make function-top`` (``SIGNOFF_CORES=4``),
pass lock, design, bench, coverage and mutants at both levels with the same
survivors, in 341 s and 633 s.

What was not run
----------------

The sign-off command's gate-level runs of the bench (``gatesim``) were not run
with the new checks, because its configuration reads the netlists of this
worktree's build folder, which holds none. ``make mbist-gate`` was run on the
final netlists of R18's clean build (``SIM_TOP_NETLIST`` and
``SIM_SLICE_NETLIST`` given), and the bench's ``mbist`` run passed there with
the new checks::

  [mbist] [cycle 35950] MBIST run: every macro enabled as often as it was accessed
  [mbist] [cycle 57321] status captured in the core reset: done 1 pass 0 aborted 0, 0 records set
  MBIST PASS: 5345 core-clock cycles from Update-DR to the status read that showed done; build 699 s, run 174 s

The ``levels`` run and its enable counts were not simulated on a netlist. The
proofs take 4 minutes and the fault cases 30 s (one core). They are make targets and
are not in the CI steps, whose clean-clone runs already take 21 to 31 minutes.
The proofs start from a state of zeros, like the check's own, and not from an
arbitrary state shared by both copies. The enable counts are checked only over
configuration packets and over one MBIST run, not between the lookups of a
walk.
