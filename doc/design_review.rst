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
     - bench run ``test=ring`` with hop counts 0 and 1
     - passed: ``test=ring``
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
