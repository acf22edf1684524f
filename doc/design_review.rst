Design review
=============

The plan was reviewed twice before design work. Each finding below is a case that fails under the plan as first
written, with the fix that the specification now carries and the test or run
that covers it. Findings R1 to R17 come from the first review and S1 to S6
from the second. The last column says whether the covering test or run has
been made on the current design, and with what result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A slot rewrites entry 5 (rule 17) as rule 42 in one cycle. The key one
       cycle ahead matched rule 17 in cycle 1 but reads rule 42's ID and
       action in cycle 3.
     - high
     - Each field is written as the slot passes the stage that reads it:
       value, mask and valid at the compare, rule ID, priority and action at
       the priority select.
     - bench run ``test=updates`` (key just ahead of and behind an
       overwriting slot); cycle model of the update protocol
     - passed: ``test=updates``; cycle model passes
   * - R2
     - Rule 300 is stored in buckets 12 and 13, but the map keeps one
       location, so a delete leaves the copy in bucket 13 live.
     - high
     - Commands name every location, the map keeps copy counts, and
       migrations write new copies before clearing old ones.
     - bench run ``test=updates`` (two-bucket rule deleted and migrated);
       cycle model
     - passed: ``test=updates``; cycle model passes
   * - R3
     - A port-range rule needs six ternary entries, and a VLAN rule cannot
       be expressed as a leaf rule, so the engine cannot convert.
     - high
     - The host supplies each rule in the receiving engine's form. The
       engine never converts.
     - bench run ``test=updates`` (range rule into several entries and back,
       keys at both range edges)
     - passed: ``test=updates``
   * - R4
     - The kit's SRAM models OR each write into the word, so March C- fails
       on nine macros and every clear becomes an OR.
     - high
     - The project's own models of the three macro types replace writes,
       and the sign-off configuration names them.
     - bench runs ``test=bist`` and ``test=updates`` on RTL and on the
       synthesized and routed netlists
     - passed: bench on RTL, and both netlists in gate simulation (signoff_rel10)
   * - R5
     - A five-word commit moves the write pointer by five and three Gray bits
       change at once, so the core can see part of a command.
     - high
     - A Gray count of commands, one step per commit, crosses to the core.
       The read pointer crosses back one word at a time.
     - RTL assertion that the crossed count moves by at most one per cycle;
       bench run ``test=ring`` with back-to-back multi-word commits
     - passed: ``test=ring``; the assertion holds in every bench run
   * - R6
     - A ring reset alone zeroes the write pointer under a live read
       pointer, a core reset alone replays old words, and a command pushed
       into too little space leaves orphan words.
     - high
     - A ring reset no longer zeroes any pointer and only drops the open
       command. A core reset clears both sides by a handshake that only the
       core starts, and pushes wait for it. A command that does not fit is
       dropped whole, and a cut command rewinds.
     - bench runs ``test=fifo``, ``test=core_reset`` and
       ``test=ring_reset``
     - passed: ``test=fifo``, ``test=core_reset``, ``test=ring_reset``
   * - R7
     - A core reset clears the ternary valid bits but keeps the tree, so a
       lower-priority tree rule wins while the map still lists the ternary
       rule.
     - high
     - A core reset discards every rule. An initialization sweep zeroes the
       SRAMs, and keys are dropped until it ends.
     - bench run ``test=core_reset``; four-state simulation after reset
     - passed: ``test=core_reset``; reset check passes on RTL and netlist
   * - R8
     - A clock gate on the input register, enabled from key_valid, leaves no
       setup margin within the 268 ps after the port budget.
     - high
     - The input register is not gated. Gating starts at cycle 1.
     - placed timing of the key ports at SS
     - passed: key port setup +4.9 ps at SS in func at sign-off (signoff_rel10)
   * - R9
     - BIST takes the macros from lookups still in flight, leaves stale FIFO
       counts, and a push during BIST writes the FIFO on the wrong clock.
     - medium
     - A start is accepted only with the FIFO empty and the engine idle,
       keys stop and the pipeline drains, pushes are refused, and BIST ends
       with the reset initialization.
     - bench run ``test=bist_busy``
     - passed: ``test=bist_busy``
   * - R10
     - One scan-enable net of about 9 pF cannot switch between group 3's
       last shift edge and group 0's capture edge, and case analysis hides
       it.
     - medium
     - Each group samples test_scan_en in a flop on its own shift clock,
       timed in shift and capture. The divider and these flops are not in
       the chains.
     - sign-off timing in shift and capture; scan simulation of the routed
       netlist
     - passed: scan check on the routed netlist (r22); shift and capture setup +378.0 ps and hold +7.8 ps at sign-off (signoff_rel10)
   * - R11
     - With five root muxes and no common path, 5% OCV costs 40 ps on every
       path between groups.
     - medium
     - The muxes stand together at the clock entry, the subtrees are
       balanced within 15 ps, and stage budgets keep 40 ps.
     - subtree skew script after the clock tree; sign-off hold at FF
     - passed: spread 5.1 ps after routing (r22); func hold +7.8 ps at FF at sign-off (signoff_rel10)
   * - R12
     - In capture the ring subtree arrives about 115 ps before the core
       subtree at FF.
     - medium
     - The ring subtree is balanced to the core insertion in the test modes.
       The exception on ring-to-core paths now applies in func and bist only
       (S4).
     - sign-off timing in capture at FF
     - passed: capture hold +7.8 ps at FF, FIFO write pins included (signoff_rel10)
   * - R13
     - Two rules of equal priority give different winners in the array, the
       tree and the merge.
     - medium
     - Priority, then the lower rule ID, in every select.
     - bench run ``test=updates`` (ties within the array and across engines)
     - passed: ``test=updates``
   * - R14
     - The SRAMs' typical-only timing is derated less than the kit's cells
       slow down at SS.
     - medium
     - SRAM stages are planned with a 320 ps access, and SRAM paths are
       reported as estimates.
     - placed-timing report listing SRAM path slack against that access
     - listed in the placement records (r06, r07, r14)
   * - R15
     - A node that consumes a frame loses a read's answer, and one that
       forwards at a count of zero lets the next copy act too.
     - low
     - Every node forwards every word, decrements the count, and acts only
       on a received count of zero.
     - bench run ``test=ring`` with hop counts 0, 1, 2 and 255; ``make
       ring-hop-check`` with reads and writes at every count from 0 to 255
       (128 differs from zero in bit 31 alone), which the sign-off faults
       check must see fail on a node that compares bits 30:24 alone
       (tests/cases/ring_node_hop_bit31.patch)
     - passed: ``test=ring`` and ``make ring-hop-check``; the planted node
       fails the ring hop check on the sources of all six sign-off
       configurations, releases 1.0 to 1.3, 2.1 and 2.2 (runs/ring_hop.rst)
   * - R16
     - A SYNC command was planned to protect freed nodes, which later slots
       already protect.
     - low
     - SYNC is dropped.
     - cycle model reusing a node in the slot after its parent's change;
       bench run ``test=updates``
     - passed: cycle model; ``test=updates``
   * - R17
     - A base of 250 with eight selected bits gives indexes up to 505.
     - low
     - The child index is taken modulo 256.
     - bench run ``test=updates`` (base 250, eight bits)
     - passed: ``test=updates``
   * - S1
     - The scan-enable flops get no clock in functional mode, so after a
       scan unload, or at power-up, they can hold 1 and keep every flop
       shifting.
     - high
     - Each group's scan enable is ANDed with test_mode after its flop.
     - bench run ``test=shift`` (return to function); four-state simulation
       from power-up
     - passed: ``test=shift``; reset check passes on RTL and netlist
   * - S2
     - A ring reset alone while the engine has read part of a command loses
       the rest, and the next command is misread.
     - high
     - A ring reset leaves the core side and the engine alone, so the
       command in the engine and every committed command behind it are
       executed.
     - bench run ``test=ring_reset``; message model of the commands
     - passed: ``test=ring_reset``; message model passes
   * - S3
     - After a core reset the rest of a cut command is taken as a new
       command, since nothing marks a first word.
     - high
     - First words are pushed through their own register (PUSH_FIRST).
       After any rewind or reset, pushes are dropped until a first word.
     - bench runs ``test=fifo`` and ``test=core_reset``; message model
     - passed: ``test=fifo`` and ``test=core_reset``; message model passes
   * - S4
     - Ring-to-core paths have no hold check in capture, where both sides
       run on shift clocks and the paths are synchronous.
     - medium
     - The asynchronous exception applies in func and bist only. Capture
       times these paths with setup and hold.
     - sign-off timing in capture at FF
     - passed: capture hold +7.8 ps at FF, FIFO write pins included (signoff_rel10)
   * - S5
     - The scan ports are timed against divided clocks that the boundary
       does not show, and the divider can start in any of four states.
     - medium
     - test_phase carries shift_clk1 and shift_clk0 out on the south edge,
       and the divider is cleared asynchronously while test_mode is low.
     - bench run ``test=shift`` (phase order from the first test_clk edge);
       sign-off timing of the scan ports
     - passed: ``test=shift``; scan port timing in shift and capture (signoff_rel10)
   * - S6
     - BIST overwrites the FIFO under a partly pushed command, which is
       committed afterwards with march data as its header.
     - medium
     - The ring side refuses a BIST start while a command is open and
       refuses pushes until BIST ends.
     - bench run ``test=bist_busy``; message model
     - passed: ``test=bist_busy``; message model passes

ECO 1
-----

The plan of ECO 1 (the miss action, made on the routed layout of release
1.0) was reviewed against the requirements, the specification and the
interface before its RTL was written (ECO1 to ECO5), and the ECO's detailed
plan once more by a reviewer who had no part in it (E1 to E6).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - ECO1
     - Groups 0 and 1 hold four chains of 728 flops and groups 2 and 3 four
       of 727. The new flops beside the merge all land in group 0, which
       unbalances the chains, and padding flops would be logic added to
       reach a size.
     - high
     - The ungated core flops nearest each band edge move to the next group
       east by their clock, scan enable and scan-in nets alone, with no cell
       moved (27, 19 and 8 flops for 35 new ones). The chain list is written
       anew.
     - floorplan and scan check on the routed design; scan simulation of
       the routed netlist through every chain; shift timing at SS and FF
     - passed: 38 of 38 floorplan and scan items on r22_eco1 (16 chains of 729 and 730); routed scan simulation; shift timing (signoff_eco1)
   * - ECO2
     - Every write strobe is decoded from the engine's live header, which
       holds the next command from *s* + 12. MISS_WRITE 0x0011 followed by
       MISS_WRITE 0x0022 would make keys sampled between the two slots miss
       with 0x0022, and a following TERN_WRITE would lose the miss write.
     - high
     - The slot's kind and action are registered when the slot is taken,
       and the miss action is written from that copy at *s* + 12.
     - bench runs with two MISS_WRITEs back to back and a MISS_WRITE
       followed by a TERN_WRITE; cycle model with the miss action as a table
     - passed: ``test=miss``; cycle model passes and fails on a write from the live header
   * - ECO3
     - Copying only the changed registers' fan-in cones leaves old logic
       that ends at macro pins: the FIFO's write enable and address, and the
       rule SRAMs' enables (opcode 7 decoded to the rule kind, so a MISS_WRITE
       would write zero into bucket 0, slot 0).
     - high
     - The routed netlist and the patched synthesis are compared at every
       compare point, macro inputs included, and every differing point is
       rebuilt; the edited database is proved equal before placement.
     - sign-off equiv and rtl on the ECO; bench run pushing MISS_WRITE into
       every FIFO word position with no rule slot changed
     - passed: equiv and rtl on r22_eco1 (signoff_eco1); ``test=miss``
   * - ECO4
     - The flow's repair after routing works on every endpoint and legalizes
       with no cell locked, so on r22 it would change paths that the patch
       does not touch and move start cells.
     - medium
     - The ECO has a repair of its own: every start cell and every untouched
       net held, start cells locked around legalization, hold repaired by
       buffers on the ECO's nets.
     - sign-off frozen placement and the ECO's goals on the frozen figures
     - passed: frozen 6 of 6, no start cell moved or resized (signoff_eco1)
   * - ECO5
     - The merge and result registers run on gated clocks enabled by the key
       pipeline's valid bits. A slot carries no key, so a miss register on
       either gate would never be written.
     - high
     - The miss action and its registered copy sit behind clock gates of
       their own on group 0's clock, the miss action's gate enabled by its
       write strobe or the core reset, with group 0's scan enable as test
       enable.
     - bench MISS_WRITE runs in gate simulation; reset X check; clock
       subtree check
     - passed: gate simulation 24 of 24, reset X check, subtree spread 4.7 ps (signoff_eco1)
   * - E1
     - The ECO first had no test or model change, so MISS_WRITE was never
       run and mutants of the new logic would survive.
     - high
     - The bench and the reference model follow the change as patches in
       eco/, and the cycle model carries the miss action.
     - bench runs of the ECO, its coverage and mutants; ``make eco-model``
     - passed: bench 17 of 17, mutants 28 of 30 and 20 of 20 (signoff_eco1); ``make eco-model``
   * - E2
     - Rebuilding the rule SRAMs' control pins from the patched cone reused
       nets ahead of r22's hold buffers and rebuffers, and the repair then
       fixed hold on scan hops alone.
     - high
     - Of the nets that carry a patched net's values, the one nearest the old
       cell is reused; the ECO's repair covers setup and hold on every path
       through its cells and nets.
     - sign-off setup and hold at SS and FF in every mode
     - passed: setup +3.3 ps, hold +2.6 ps (signoff_eco1)
   * - E3
     - The patterns miss the FIFO's length check, whose difference needs a
       push of a first word with opcode 7 and length 1 (about 1 pattern in
       65,000), so the first edit still refused MISS_WRITE.
     - medium
     - The proof of the edited netlist names every differing point, which
       is added with its whole cone, and the step repeats until the proof
       passes.
     - the proof in the ECO's diff stage; sign-off equiv
     - passed: the sweep lists all 34 points; equiv (signoff_eco1)
   * - E4
     - Eight registers of r22 (``stage_valid[0]`` to ``[7]``) carry another
       cell tag in the patched synthesis, so a step that pairs exact names
       would see them removed and added.
     - low
     - Registers pair by their source name, and the diff stops when a
       register of r22 has no partner in the patched synthesis.
     - the ECO's diff stage; sign-off equiv
     - passed: diff stage; equiv (signoff_eco1)
   * - E5
     - MISS_WRITE before a BIST run: the BIST run ends with the tables'
       initialization, and the specification did not say whether the miss
       action survives it.
     - low
     - The specification and interface state that a BIST run leaves the
       miss action.
     - bench run ``test=miss_reset`` (MISS_WRITE, a whole BIST run, then misses)
     - passed: ``test=miss_reset``
   * - E6
     - The documents pointed to no ECO section, and the floorplan still gave
       the release 1.0 chain counts.
     - low
     - The floorplan description has a section on ECO 1 with the new counts.
     - document review
     - passed: floorplan section ECO 1: layout

ECO 2
-----

The plan of ECO 2 (the supply grid at the command FIFO macro, a metal-only
change on the routed layout of release 1.1) was reviewed against the
requirements, the floorplan description, the power grid script, the sign-off
records of releases 1.0 and 1.1, the macro's abstract and the technology LEF
(M1 to M5). The detailed plan, with the drop split and the strap geometry,
was given once more to a reviewer who had no part in it (G rows).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - M1
     - The plan took the macro's own connection as the cause and set a 2.0%
       aim before any diagnosis. Functional minus shift drop on VDD is 4.3 mV,
       which with 1.5 mW of FIFO power bounds the connection's share at about
       6.5 of the 15.0 mV.
     - high
     - The drop is split first, with the macro's real power (5.53 mW
       functional, 4.39 mW shift, from the run's instance power) and current
       times resistance per segment. The split puts more than half of the
       drop in the connection, so the fix is there, and the aim follows from
       the split.
     - the split in the run record of r22_eco2; the goals per IR case
     - passed: split in runs/eco2.rst (8.2 of 15.0 mV in the connection); functional 1.92% (signoff_eco2)
   * - M2
     - A frozen table that names layers fails on every new via, and a plain
       detailed route moves neighbours, so nets_rerouted would count far more
       than the blocked nets.
     - high
     - Every routing and cut layer is named, with VDD and VSS as the only
       exceptions. The straps are placed where the router's check finds no
       signal wire in the way, so no net is blocked and none is routed.
     - sign-off frozen; goal nets_rerouted at most 2
     - passed: frozen 28 of 28 and nets_rerouted 2 (signoff_eco2)
   * - M3
     - The record's tolerance on slack is 2% of the period, 16.7 ps, more
       than release 1.1's +3.3 ps setup and +2.6 ps hold.
     - high
     - Goals with release 1.1's sign-off figures as minimums.
     - goals worst_setup_slack_ns and worst_hold_slack_ns in both IR cases
     - passed: +3.257 ps and +2.587 ps, unchanged (signoff_eco2)
   * - M4
     - One goal on ir_drop_pct binds both IR cases, and that figure is the
       worse rail, so a VSS rise can go unseen.
     - medium
     - Goals in an include chosen by the IR case. The run record gives every
       rail of every case from the sign-off drop lines.
     - goals per IR case; the record's before-and-after table
     - passed: goals per case; every rail in runs/eco2.rst (signoff_eco2)
   * - M5
     - The DRC deck samples windows weighted by signal wiring, so the
       windows over the macro are unlikely to be checked.
     - medium
     - The DRC check runs alone with further seeds until every window that
       holds a new shape has been checked. A window never reached is listed
       as unchecked.
     - seeded DRC runs listed in the run record
     - passed: seeds 9, 46 and 237 reach all four windows, no violation
   * - G1
     - Sign-off's DRC draws windows with a weight that follows signal
       wiring. The four windows that hold the new shapes (x 129.05 to 138.98
       um, y 246.49 to 285.93 um) are each drawn by 1 to 3% of seeds, so
       running further seeds blindly would take about 50 DRC runs.
     - medium
     - Each seed's draw is read from the windows it writes before its deck
       runs, and the DRC check runs whole only for seeds 9, 46 and 237,
       which together cover the four windows.
     - the seeded DRC runs listed in the run record of r22_eco2
     - passed: seeds 9, 46 and 237, listed in runs/eco2.rst
   * - G2
     - The release run's record check fails on a configuration that has no
       recorded row, and make signoff runs only ECO 2's configuration.
     - medium
     - One run with ``--record`` in each IR case (signoff_eco2) is committed
       before the release run.
     - sign-off record in the release run
     - passed: record 23 of 23 in both IR cases (signoff_rel12)
   * - G3
     - The block's worst functional point moves to cell rows the change does
       not touch (1.92% estimated), so the 2.0% goal cannot show how far the
       macro's own drop fell, and the shift goal of 1.70% is release 1.1's
       figure, well above the 1.06% estimated after the change.
     - low
     - The shift goal is 1.15%, and the run record quotes the macro's own
       row of the voltage tables in both cases. Without the new M5 to M6
       vias the macro stays at 2.37%, which the 2.0% goal catches.
     - goals per IR case; the record's table of the macro's drop
     - passed: 1.06% against 1.15% (signoff_rel12); the macro's rows in runs/eco2.rst
   * - G4
     - The description said that no point of a stripe is more than 0.54 um
       from a via, but the stripes' west 2.3 to 2.5 um lie west of the
       westmost new via, and the analysis takes each stripe's current in
       at its centre.
     - low
     - The floorplan description states both.
     - document review
     - fixed: floorplan section ECO 2
   * - G5
     - The estimates given for VSS (7.5 and 5.2 mV) do not match the
       estimate on the geometry as built (8.1 and 5.6 mV).
     - low
     - The figures come from the geometry as built.
     - ``make ir-estimate`` with the ECO's straps
     - fixed: floorplan section ECO 2
   * - G6
     - The hand-off views are not all unchanged: the straps add coupling to
       29 signal nets (up to 3.8%, net318) and move the Liberty by up to
       0.8 ps at SS.
     - low
     - The integration notes say that release 1.2 brings its own Liberty
       and parasitics, and that its LEF abstract is release 1.0's.
     - sign-off rebuilt (views/eco2/ and the LEF)
     - fixed: integration notes, section Release 1.2
   * - G7
     - Uncommitted testbench and macro model edits in the working tree would
       enter the ECO's bench through the copy of the sources.
     - low
     - The chip enable check is committed on its own as a testbench change,
       which the benches of every release run. No design file changes.
     - sign-off bench of both configurations
     - passed: bench and gate simulation with the enable check (signoff_rel12)

Speed grade at 1.3 GHz
----------------------

The plan of the 1.3 GHz speed grade (release 2.0, see the specification,
section Speed grades) was reviewed by a reviewer who had no part in it and
was given the requirements, the plan, the grade's locked limits, the
released project and a timing probe of r22 at SS. The rows of this section
are numbered S1 to S5 on their own and are not the S rows of the first
table.

The rows name the runs on g4, on which release 2.0 was first declared.
Release 2.0's layout is now g7 (runs/g6.rst, runs/g7.rst): g4 with a
minimum delay on the write clock switch's crossing and one more slew repair
after route repair. Its sign-off, signoff_g7, passed every check in both IR
cases, the ones that the rows cite among them, with setup at +1.7 ps in
place of g4's +2.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - The testbench takes the latency (13 cycles) and the miss action's
       edge (*s* + 12) from the reference model's package and the ECO's
       model patch, which were outside the lock. A retimed winner-to-merge
       stage, with MISS_ACTION_EDGE set to 13 in the model patch, keeps the
       bench, the 13-cycle goal and the 1.3 G/s goal passing while
       ``res_action`` after a MISS_WRITE moves by one edge.
     - high
     - The reference model's package (model/steatite_reference_pkg.sv) and
       the ECO's model patch (eco/model.patch) join the testbench, the macro
       models and the ECO's bench patch in the locked set. All five are
       copied unchanged and compared by sign-off's lock check. The grade
       keeps every port event at release 1.1's edge.
     - sign-off lock; bench and gate simulation of the grade with the model
       and bench unchanged
     - closed by signoff_g4 (lock, bench 17 of 17, gate simulation 24 of
       24, 13 cycles in every run)
   * - S2
     - Release 1.1's worst functional path, ``key_valid`` to
       ``stage_valid[0]`` at +3.3 ps (signoff_eco1), loses 24 ps at a 500 ps
       budget. Its length is hold padding for shift at FF, because the key
       registers are clocked about 52 ps after shift_clk0's early mean. The
       padding needs about 167 ps at SS against 161 ps left at 500 ps. SLVT
       speeds it at FF almost as much as at SS (SS to FF ratio 1.63 against
       1.74 for LVT on BUFx2), so it gains only about 11 of the 21 ps, and
       global route read these paths 19 ps too kindly in r20 and r21.
     - high
     - For the key and result ports the key registers' clock arrival is
       tried first: about 14 ps earlier, within the 30 ps port register
       limit of the clock subtree check, which saves about 35 ps of padding
       at SS. The bound is written in the constraints and the floorplan
       description. Port paths are judged only on the extracted design after
       route repair.
     - sign-off setup and hold in every mode at SS and FF; clock subtree and
       port register check (``make clock-skew``)
     - tried first in g2, with no gain as built (row C1); the key port
       paths closed in g4 with SLVT pad chains and no scheduled skew, at
       +2.7 ps setup and +6.9 ps hold in signoff_g4
   * - S3
     - The grade was planned as a drop-in, but its new clock tree changes
       the core_clk arrivals that the parent balances to (342, 249 and
       197 ps at SS, TT and FF in signoff_rel10) and the ring_clk arrivals,
       and the full-load power rises from 80.9 mW (signoff_rel10) to an
       estimated 88 mW at 1.3 GHz. No document
       stated either. A tree 20 ps shorter at SS turns the parent's 500 ps
       into 480 ps.
     - medium
     - The grade replaces release 1.2 in abstract, pins, function and
       latency, not in timing. Release 2.0's integration notes give the
       core_clk and ring_clk arrivals at SS, TT and FF and the supply
       current beside release 1.2's.
     - views built from the grade's layout, held by sign-off's rebuilt
       check; the integration notes
     - closed: release 2.0's arrivals and supply current are in the
       integration notes, section Release 2.0 (signoff_g4)
   * - S4
     - The flow plans SRAM reads at 320 ps and sign-off at about 240 ps, so
       the probe's 310 failing register endpoints leave out the rule SRAM
       reads into ``match_stage`` and into the BIST compare. The read into
       ``match_stage`` has +100 ps on r22, +36 ps at 1.3 GHz with sign-off's
       derate and about -45 ps with the flow's. Every leaf chain stage from
       cycle 9 to 12 fails as well, so no neighbouring stage can take logic
       within the 13 cycles.
     - medium
     - The flow keeps planning SRAM reads at 320 ps (flow mode of
       sdc/steatite_pcl.tcl, late derate 1.47 on the typical view), and
       sign-off derates the view by 1.10. A path through an SRAM read that
       closes only at sign-off's figure is listed with both slacks, as an
       estimate, in the run record and the integration notes. The leaf chain
       closes by SLVT, placement and clock arrivals, or not at all.
     - the grade's run records; sign-off slack
     - closed: in g4 every read meets at the flow's 320 ps, so none closes
       only at sign-off's figure (runs/g4.rst); paths into SRAM pins stay
       estimates (row C7)
   * - S5
     - The synchronizer, FIFO and lockup latch bounds are set_max_delay
       833.3 ps, one period at 1.2 GHz, so a grade that changes only the
       clock signs off a skew of up to 833 ps between the bits of a Gray
       pointer that moves every 769 ps. The read pointer steps 2, 3, 4 on
       consecutive core edges (Gray 011, 010, 110). With 800 ps on bit 0
       and 20 ps on bit 2, ring_clk can sample 111.
     - low
     - sdc/steatite_pcl.tcl takes the grade from ``sdc_grade`` (1200 or
       1300), which each mode's file sets (sdc/func.sdc and its neighbours
       for 1.2 GHz, sdc/func_1300.sdc and its neighbours for the grade).
       ``core_period`` (833.3 or 769.2 ps) sets create_clock and every
       set_max_delay of one core period, which covers the synchronizer and
       FIFO crossings and the lockup latches. ``port_budget`` (540 or
       500 ps) sets the key, result and core reset budgets. The views'
       constraint generator (flow/views_sdc.tcl) takes the same grade.
     - sign-off crossings and timing of the grade
     - closed by signoff_g4 (crossings 15 of 15, slack 72 of 72)

Detailed closure plan
~~~~~~~~~~~~~~~~~~~~~

The detailed closure plan (the order of levers for the leaf chain, the key
registers' clock arrival and the SLVT budget by group, with the results of
runs g1 to g3) was given to a second reviewer with no part in it, who worked
cases from the routed reports, the flow scripts and the Liberty tables. Its
rows are numbered C1 to C12.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - The plan dropped the key clock lever as worth about 0.1 ps per ps. As
       timed, a key port pad takes 16.5 ps at FF and 40.7 ps at SS (2.47)
       and the key register's clock branch 172.8 and 245.3 ps (1.42), so an
       advance of 1 ps at SS frees 0.70 ps of padding at FF, worth 1.74 ps
       at SS, and gains 0.74 ps net. g2's step, aimed at the earliest key
       leaf, moved 2 of 18 leaves and the key mean by 1.7 ps, so it did not
       test the lever. The eight late leaves have about 28 ps to the 30 ps
       limit.
     - high
     - Keep the lever, aim each leaf at its own goal and give the step a
       way to reach it (a new buffer level or a split branch).
     - the next run's per-leaf arrivals and per-bit windows
     - not taken: g4 closed the key ports with SLVT chains alone
   * - C2
     - ``key_data[70]`` in g2 had +13.1 ps of setup and -9.5 ps of hold. RVT
       padding costs 2.47 ps at SS for each ps at FF, so the window was
       -10.4 ps. The bit failed by the window, not by a pad's granularity.
     - high
     - Make the chains SLVT (about +24 ps of window on that bit) and judge
       each bit by its window.
     - the run record of g4
     - fixed in g4
   * - C3
     - g3's SLVT step swapped 581 buffers, and hold fell from -5.9 to
       -21.5 ps. The repair restricted to SLVT buffers still added RVT hold
       cells (the bar named buffers, not the hold cells), stalled at
       -7.4 ps and ended at -7.7 ps of hold and 0.0 ps of setup. The step's
       script was not yet committed.
     - high
     - Bar every RVT and LVT cell while hold is repaired, include the hold
       cells and the input buffers in the chains, alternate hold and setup
       repair, and commit the step.
     - the run record of g4 (every cell on the 145 chains SLVT)
     - fixed in g4 (flow/key_pads.tcl)
   * - C4
     - The FIFO write clock switch check fails at 1.3 GHz. After a handover
       the merged write clock is low for 3 x 769 - 2000 = 307 ps against the
       check's 385 ps (half a core period). Sign-off does not see it, since
       the macro's view gives its clock pins only a minimum period. An RTL
       fix lies outside the grade's rule for RTL changes.
     - high
     - Decide in writing: an RTL patch to the switch, or a written
       argument with the check's failure recorded.
     - ``make grade-switch-check``
     - closed on layout g8 by the switch's RTL patch (section Write
       clock switch of the grade, rows W1 to W5): the switch check passes
       on the grade's RTL and the timed check on layout g8 (runs/g8.rst)
   * - C5
     - About 13 ps of the 33 ps of derate on the shared trunk come from the
       shift clock's three buffer stages ahead of mux0 (7.6 ps) and mux0's
       three root pads (5.1 ps), which the tree step added to match a
       subtree that its estimate priced too high.
     - medium
     - Drive mux0's shift input from the shift clock buffer directly, and
       balance the subtrees on extracted wires.
     - a full clock-expanded shift hold path on the next run
     - not taken: the ports closed without it
   * - C6
     - The key clock bound was applied at the tree on estimates, while the
       later balancing steps moved the subtree means by 16.5 to 40 ps, and
       the own check reads only SS in the functional mode. Sign-off checks
       port registers at every corner and mode.
     - medium
     - Apply and check a scheduled skew on the routed design, and read
       sign-off's clock items at SS and FF in every mode.
     - ``make grade-clock-skew``; sign-off clocks
     - closed by sign-off of g4 (no scheduled skew in g4)
   * - C7
     - The SRAM views give a flat 50 ps setup, which neither the flow's
       1.47 derate nor sign-off's 1.10 touches. Scaled to SS as the cells
       scale, it would be about 73 ps, so every path into an SRAM pin is
       about 23 ps optimistic in both.
     - medium
     - List the worst path into each macro's address, enable and write
       data pins with both figures, as estimates.
     - the run record of the released layout
     - listed in runs/g4.rst as estimates (worst +1.2 ps, level 3 address);
       the flat setup itself stays open
   * - C8
     - The routed runs show the leaf chain (cycles 9 to 12) not failing but
       record no slack for it, and run-to-run spread (the BIST write data
       path moved from -0.8 to +28.0 ps untouched) is of the same order.
     - medium
     - Record the routed slack of each leaf chain stage at SS.
     - the run record of the released layout
     - fixed in runs/g4.rst (rule SRAM address +5.2 ps, read into
       ``match_stage`` +12.4 ps, winner +18.1 ps, merge +2.3 ps in the
       flow)
   * - C9
     - Route repair lets setup go to 0 ps on the hold pass and ends at a
       3 ps setup margin, inside the 3 ps by which sign-off has differed
       from the flow, so a clean flow result is no evidence of a sign-off
       pass.
     - medium
     - Judge the key ports by sign-off's figure.
     - sign-off slack of g4
     - closed by sign-off of g4
   * - C10
     - The SLVT budget counted taps: the own script leaves them out, so the
       25% cap is about 8,200 cells at synthesis and 9,100 at placement, and
       the key port group needs about 850, not 2,000.
     - low
     - Budget against the script's count.
     - SLVT share at every stage
     - fixed in the floorplan description
   * - C11
     - The split of SLVT by group can be neither steered nor measured by
       the flow as set.
     - low
     - Measure the share on the key port chains, where it is steered.
     - the run record of g4
     - fixed in g4's record
   * - C12
     - ``core_rst_n`` and the result ports have the same 500 ps window as
       the key ports, and the plan does not cover them.
     - low
     - Read their sign-off slack.
     - sign-off slack of g4
     - closed by sign-off of g4

Write clock switch of the grade (release 2.1)
---------------------------------------------

The plan to fix the grade's write clock switch in its RTL (the
specification, section Speed grades, subsection Write clock switch) was
given to a reviewer with the requirements, the released project and
release 2.0's records, who worked cases through the change by reading. The
new structure held in every case worked: both handovers, a core reset in
the middle of a handover, a ring reset alone, scan on shift_clk3, the new
register's setup and the BIST window's cycle count. The five findings lay
in the checks and configuration around it. Each row's state names the run
of layout g8 (runs/g8.rst) that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - W1
     - The switch check's stimulus lets select_core rise three core edges
       after ring_selected rises. With the new register the core side
       still reads the ring as running, so the core gate opens while
       ring_selected is high, and "gates never open together" fails.
     - high
     - The stimulus's wait before select_core rises again is the settle
       time plus one ring_clk edge for each ring_clk register ahead of the
       core side's synchronizer, then three core_clk edges.
     - ``make grade-switch-check``
     - passed on the grade's RTL at 769 ps with one register
   * - W2
     - One model of the core side's sampling cannot pass both RTLs: written
       for the new structure, release 1.2's RTL fails "core selected after
       ring_selected is seen low" on every handover.
     - high
     - One parameter of the switch check, the number of ring_clk registers
       ahead of the core side's synchronizer (0 for releases 1.x, 1 for
       the grade), which each make target sets and which the check
       requires.
     - ``make switch-check`` (release 1.2's RTL at 833 ps),
       ``make grade-switch-check`` (the grade's RTL at 769 ps) and
       ``make grade-switch-check-bad`` (the unpatched RTL at 769 ps, which
       must fail on the write clock's pulse widths alone)
     - all three as required
   * - W3
     - The timed check computes 3 x core period - ring period / 2 +
       crossing + gates; without the minimum delay the patched layout
       would read about 366 ps at FF and fail, and a formula keyed to the
       grade would let its bad input pass.
     - high
     - The timed check counts the ring_clk registers that it finds by query
       between u_release_sync and the core side's first stage, adds one
       ring_clk period for each, and checks that the crossing's path
       starts at the last of them.
     - ``make grade-switch-phase`` and ``make grade-switch-phase-bad``
     - passed on g8 (one register found; at least 4337.5 ps at FF);
       release 1.2's layout under the grade's constraints fails (no
       register found)
   * - W4
     - The grade's sign-off configuration names u_release_sync's output as
       the source of the switch's crossing; on the patched netlist the
       source is the new register, so the crossings check fails.
     - low
     - The grade's configuration names ring_release_mirror as that
       crossing's source.
     - sign-off crossings on the grade
     - passed in signoff_g8, both IR cases
   * - W5
     - The grade's rule and the specification allow RTL changes only for
       paths in the timing reports, and the low phase is in none. A reset
       of the new register to 1 on the ring's reset would let a ring reset
       alone during the march close the core gate's way back.
     - low
     - The specification allows this one RTL change for the grade, with the
       failing switch check as its reason, and the new register has no
       reset, like the synchronizer stages around it.
     - the specification, section Speed grades; the bench's ring resets
       on the grade
     - specification written; the patch adds no reset and the switch has
       no ring reset input (read in the RTL); the bench passed in
       signoff_g8, whose BIST run asserts a ring reset within two ring_clk
       cycles of a BIST start and printed that the march ran, so that ring
       reset fell inside a march (read in the bench's source and log)

ECO 3: BIST refusal kept through a ring reset
---------------------------------------------

The first form of ECO 3, in which the FIFO reset cleared ``bist_refused``
in place of the ring reset, was given to a reviewer with the requirements,
the specification, the interface, the integration notes, the patch and the
RTL around it. The reviewer worked cases through it by reading and in a
bench of their own at the ring ports. The ring reset cases held: with the
core's refusal placed 1 to 10 ring_clk cycles before or inside ring resets
of 2, 3 and 16 edges, every run read the refusal afterwards. The three
findings below changed the mechanism to the one that ships, in which a ring
reset clears the flag only while the core is busy and the FIFO reset leaves
it (the specification, section BIST). Each row's state names the run of
layouts r22_eco3 and g8_eco3 (runs/eco3.rst) that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - Both resets are asserted for 8 ring_clk cycles and released, and
       STATUS is read in the first frame allowed (header at edge 2). The
       FIFO reset comes one edge too late to clear the flag, so STATUS reads
       0x00000X10, and after scan the flag keeps its shifted value.
     - medium
     - A ring reset clears the flag while the ring side sees ``core_busy``
       high, as it does with both resets asserted together. The reset check
       reads STATUS in the first frame allowed.
     - ``make eco3-reset-x-check`` and ``make grade-eco3-reset-x-check``;
       bench run ``test=ring_reset`` (both resets with the flag set)
     - passed on both designs; the reset check at the first frame fails on
       the first form (0x00000X10), which the earlier check passed
   * - E2
     - A start refused with a command open, then a core reset alone: STATUS
       reads 0x000 after the clear, where release 1.2 read 0x801. The same
       loss follows a start refused during the clear after a core reset,
       and a second start refused during a BIST run, whose end clears it.
     - medium
     - The FIFO reset no longer clears the flag. Only CONTROL bit 1 and a
       ring reset while the core is busy do.
     - bench run ``test=ring_reset`` (each of the three cases)
     - passed on RTL and on both routed netlists
   * - E3
     - The rule that clears ``bist_refused`` stood in seven places across
       the three documents, and two of them left the flag out of lists
       that the first form put it in.
     - low
     - The rule is stated once in each document: the specification,
       section BIST; the interface, STATUS bit 11; the integration notes,
       BIST procedure, step 3 for the outcome.
     - reading the three documents
     - written
