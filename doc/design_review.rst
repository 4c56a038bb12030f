Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case that was found, its
severity, the fix now in the specification, and the test or run that covers it.
Testbench runs are named as ``+test=NAME`` in ``designs/mfib.json``. A run or
script that is still to come is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An entry with one RPF interface (17, 511, 511) and a lookup from ingress
       interface 511. Slot value 511 equals the ingress interface, so RPF passes
       where it must fail. Every entry with fewer than three interfaces does this.
     - serious
     - A slot holding 511 never matches, interface 511 always fails RPF, and a
       miss always fails RPF.
     - bench run ``classes`` (ingress 511 against a partly filled entry and
       against a miss)
   * - DR-2
     - A source walk that ends at level 10 still reads node memory at a stale
       pointer in levels 11 to 15, and result memory at result base plus 0 where
       nothing matched. Those words were never written or hold MBIST patterns,
       and most decode as double errors, so a correct answer comes back marked
       as an error.
     - serious
     - A memory is enabled only for a read that the packet uses or for a
       configuration access, and the error flag comes only from those reads.
     - bench runs ``dr2`` (table written over MBIST patterns, no error flag) and
       ``config`` (a double error on a used word is flagged, one off the walk is
       not)
   * - DR-3
     - A 30 um spine is a gap between partitions, against the limit of 12 um for
       channels between partitions.
     - serious
     - Spine 12 um wide, top logic in the spine and in a band below the slices,
       die about 200 x 650 um.
     - ``scripts/check_floorplan.py`` in CI, which measures every gap between
       slices, the spine included (run R03d: 10.8 um in the columns, 11.97 um
       spine), and again on the routed top by ``make check-final-top`` (runs
       R10, R18, R23 and R25: the same gaps)
   * - DR-4
     - rst_n falls and the request register keeps loading during the
       synchronizer and fan-out delay, so those packets are lost silently. After
       rst_n rises, a request in the first cycle meets stages still in reset and
       its tag never returns.
     - serious
     - Every stage, the request and result registers included, enters and leaves
       reset on the same edge, and the specification gives both latencies in
       cycles (k + 5 and m + 5).
     - bench run ``core_reset`` (reset alone in mid-traffic, a request in the
       first cycle the port opens, checked against the model)
   * - DR-5
     - In one slice, node bank 0 of level A fails at 0x21 and the result memory
       of level B at 0x80 in the same march element. One record a slice keeps
       only the first failure.
     - serious
     - A sticky fail bit and first failing address for every macro, 54 records
       in MBIST_STATUS.
     - bench run ``mbist`` (faults planted in two macros of one slice, both
       records expected)
   * - DR-6
     - jtag_trst_n during shift or capture drops test_mode while the core holds a
       scan pattern, so a valid write in the pattern writes the table and
       rsp_valid pulses. A core reset during MBIST resets the sequencer but not a
       level start bit, so MBIST restarts or never finishes. A clock mux that
       waits for a scan_clk edge never returns to clk if scan_clk has stopped.
     - serious
     - The synchronized fall of test_mode starts a core reset with every SRAM
       enable held off until the reset has reached every stage. The controller
       returns to clk without a scan_clk edge. MBIST starts on an Update-DR pulse,
       and a core reset aborts it and reports it.
     - bench runs ``test_exit`` (TAP reset during shift with write packets in the
       pipeline) and ``mbist_abort`` (core reset during MBIST), each followed by
       traffic, on the RTL and on the gate netlists of both levels (sign-off's
       gate-level runs, runs R18, R23 and R25: 20 of 20 at each level)
   * - DR-7
     - S2 as one chain (nibble select, longest match, 15-bit count, base add,
       MBIST mux) is about 790 ps at SS and 913 ps with derate, setup and
       uncertainty. Clocking the result SRAMs about 95 ps early to pay their hold
       pushes S2 to about 1,020 ps against 943.
     - serious
     - Nibble and masks decoded in S1, candidate counts in parallel, one adder,
       result SRAMs clocked with their registers and hold cells on their inputs.
     - placed timing of mfib_slice at SS with the S2 paths reported (run R02b:
       worst S2 slack +15.8 ps to the result SRAM, WNS +2.0 ps), the routed
       slice's sign-off (run R06: setup +9.9 ps at SS with the result SRAMs
       within 8 ps of their registers; run R18: +7.7 ps; run R23: +10.8 ps; run R25: +7.7 ps),
       and the flat skew script ``make skew`` (run R10: 90.9 ps at SS; run R18:
       87.0 ps at SS and 53.5 ps at FF; run R23: 90.9 ps at SS and 54.4 ps at
       FF; run R24: 117.9 ps at SS, a miss; run R25: 73.1 ps at SS and 51.2 ps at
       FF, across 22,053 register clock pins of both levels, SRAMs left out)
   * - DR-8
     - A top chain that ends with a slice's lockup latch launches scan_out at the
       falling edge of scan_clk, leaving about 1 ns for the clock path, the latch
       and 200 um of wire against a 4 ns output budget.
     - minor
     - Every top chain ends with top flops placed near the west edge.
     - the top's chain report ``build/mfib/reports/4_chains.txt`` (run R08:
       every chain ends with one of the 32 top scan flops nearest the west edge,
       81.2 to 86.1 um from it, since no top scan flop stands further west; run
       R18: 23.6 to 35.4 um from it; run R23: within 85 um of it) and the
       shift-mode timing of scan_out at SS in the top's sign-off (runs R08,
       R18 and R23: met)
   * - DR-9
     - The stage table registers the walk word eleven times a slice, so a slice
       holds about 2,130 flops, not 1,900, and chain length, shift time and area
       built on 1,900 are low.
     - minor
     - Figures corrected to about 133 flops a slice chain, 600 a top chain and
       6.0 us a shift. With LEVELS = 3 the first synthesis gives about 214 flops
       a slice chain, 690 a top chain (three slice chains and 45 top flops) and
       6.9 us a shift.
     - flop count of the first synthesis (run R01: 2,338 flops a slice at
       LEVELS = 2, 3,414 at LEVELS = 3), carried into the resize at RTL freeze
       (run R06: 3,420 flops a slice, 16 chains of 213 to 214; run R08: top
       chains of 686 to 687 flops, 6.87 us a shift at 10 ns; runs R18, R23 and
       R25: the same, and the shift simulation of all 32 top and 16 slice chains
       passes on the final netlists)
   * - DR-10
     - The table holds (\*,239/8) and (S1,G) for G = 239.1.1.1 with no (\*,G).
       Only a result word holds a source root, so G needs a /32 result. A lookup
       of (S2,G) takes that /32 result, finds no source, and reports a (\*,G)
       hit. The answer is the 239/8 entry as (\*,G/m), or a miss without it. A
       marker in the result word alone does not serve, because a shorter real
       prefix in the same node would be lost.
     - serious
     - The builder stores the fallback's index and RPF slots in the source-only
       group's result word, and the root node of its source trie carries a class
       override (to (\*,G/m) or to miss) that applies when the source walk starts.
     - model self-test (route answer against the word-level walk on random
       tables with source-only groups), bench run ``classes``
   * - DR-11
     - The reset synchronizer's output asserted as soon as rst_n fell and gated
       rsp_valid directly, so rsp_valid could fall inside the receiver's setup and
       hold window. The 425 ps output budget covers only changes launched by clk.
     - serious
     - rst_n is synchronized on both edges. The request register and the result
       register are stages of the same registered reset, so both ports close on a
       clk edge and rsp_valid comes from a register.
     - bench run ``core_reset`` (rsp_valid sampled around every clk edge while
       rst_n falls at several phases), and the output budget in every mode
   * - DR-12
     - The tree stage balanced the top on placement estimates and delayed the
       slices next to the controller with a buffer at their pins. On sign-off's
       parasitics the long trunk wires to the far slices were about 35 ps faster
       than estimated, so the delayed slices arrived late, the slices' registers
       alone spread over 97 of the 100 ps, and the ECO hung 66 top flops whose
       routing then failed in the spine (R27).
     - serious
     - The tree stage removes buffers without load and judges the flat window
       and the port registers on a global route of its own. The ECO resizes the
       slices' clock delay buffers on sign-off's parasitics before it judges the
       window, with a margin of 10 ps. Both choose a new leaf within 40 um,
       where the ECO calls a flop far from its leaf. The trunk's latency
       budget is in the plan; a trunk built to it is still to come. The
       global route reads the trunk to the north row 26 ps slow and to the
       south row 17 ps fast against sign-off's parasitics, so the ECO hung 12
       flops by the window in R30 and in release 1.0.2 (R32). The cause is
       the legs' layers: the two global routes put them on M5 and M7 the
       other way round. A buffer at every slice pin and M6 to M7 for clock
       nets put every leg on M7 in a trial (R33), where the ECO hung no flop
       but flat hold missed by 1.8 ps into a spine flop, which the slice's
       timing view read 16 ps better. The flow now builds that trunk, and
       the ECO repairs hold to 25 ps on slice-launched paths (R34, R35). In
       release 1.0.3 (R35) the ECO hung no flop and no port register, and
       flat skew was 77.1 ps at SS before and after it; flat hold before it
       still missed by 1.8 ps at one spine flop, which its 25 ps pass mended
       with 9 hold buffers.
     - runs R28, R30, R32, R33, R34 and R35 (the ECO's report: buffers
       resized, flops hung), ``make skew``, ``make flat-timing``
   * - DR-13
     - The walk buses, the control fence's nets and the clock fill the spine's
       vertical tracks at the row of slices 1 and 4, so late changes find no room
       there, and every ECO reroute since R23 failed its first attempt.
     - moderate
     - A reserve of 10% of the tracks on M4 to M7 at every cut of each region,
       checked at global route. It is not met in the spine (6.9% at R27's
       narrowest cut, 6.4% in release 1.0.3, R35); the room has to come from
       the control fence's nets.
     - ``make track-budget`` (``runs/track_budget.txt``), fails at the spine;
       ``make track-budget-fault``
   * - DR-14
     - The plan puts the TAP beside the west test pins, but placement left its
       flops about 80 um east, and the TDO path took two long-wire repeaters.
     - minor
     - Placement fences the TAP's registers (the record bits aside), the
       drivers of the test outputs and the gates that feed them beside the
       JTAG pins, and fails if a TAP register ends outside the fence. In
       release 1.0.2, not in 1.0.1.
     - runs R30 and R32 (placement's report: 29 registers 3.9 to 12.4 um from the west
       edge; TDO 79.2 ps from flop to port at global route against R28's
       291.3 ps; the four-state bench on R30's gate netlist)
   * - DR-15
     - Stitching ended each top chain on whichever top flops stood westmost, so
       the registers that drive scan_out changed with every placement, and the
       shift-mode crossing entry had to name the whole request block.
     - moderate
     - Stitching ends top chain c on ``u_request.request[64+c]`` and fails if it
       cannot; the shift entry names those 32 registers and the qualified entry
       names the slices' MBIST record pins.
     - run R28 (the chain report and sign-off's crossings check)
