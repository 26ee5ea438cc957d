Design review
=============

The plan was reviewed before design work against the requirements alone, by
readers who had no part in it, and each fault was shown with a failing case.
Findings R1 to R13 come from that review and S1 to S3 from a second review of
the changed plan. D1 to D3 were found during the design and its first runs. The plan and the specification were changed as the fix
column states, and no requirement was eased. E1 to E6 come from a review of ECO 1, the
scrubber's read cadence, against the specification by a reader with no part
in the change, before the RTL patch was written into ``eco/``. G1 to G6 come
from a review of the 1,250 MHz grade's plan against the requirements and the
release's records, by a reader with no part in it. F1 to F5 come from a
review of the plan of the derivative of 2,048 flows, and are listed under
`Derivative of 2,048 flows`_. K1 to K5 come from a review of the plan of the
spare cells and ECO 2, listed under `Spare cells and ECO 2`_, and P1 from a
review of the plan that puts the grade on release 1.1's pins, listed under
`Pins of the grade`_.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Two queries of a flow one cycle apart. The second refills from the
       stored refill time while taking the first one's forwarded credit, so
       the refill is counted twice and a flow queried every cycle runs at two
       to three times its rate.
     - serious
     - Every query sets the refill time to its own cycle. A query d cycles
       behind one of its flow takes elapsed = d and that query's credit.
     - bank bench, run r1_forwarding (every cycle, spacings 1 to 6)
   * - R2
     - ``core_rst_n`` falls while ``fb_valid`` is high. The source sees the
       event taken, and the pin register is cleared at the same edge.
       Separately, a query in the first cycle after reset reads pacing state
       that the initializer has not yet written.
     - serious
     - Both ready outputs are registers cleared by the synchronized reset one
       cycle before the logic behind them. ``pq_ready`` was added and stays
       low until all banks are initialized. Queries not taken get no answer.
     - top bench, runs reset_core and reset_both (reset between edges, in
       mid-traffic, and accesses in the first cycle after it)
   * - R3
     - A 22-bit true quotient is cut to 20 bits and passes the clamp, so a
       flow on a nearly idle path slows down. A worst hop of zero divides by
       zero.
     - serious
     - The product is compared with the divisor before the first step.
       Overflow or a zero divisor takes the line rate. An event with no valid
       hop is dropped at the top.
     - bank bench, run r3_overflow, and top bench, run directed (hop count 0)
   * - R4
     - The pacing stage held a 40-bit subtract, a 16 x 20 multiply and a
       clamp, about 0.9 to 1.3 ns at SS against a stage of 654 ps.
     - serious
     - Elapsed count in a separate stage, refill product over two stages, and
       the credit step as three parallel sums selected by sign. The answer
       leaves the top 7 cycles after the query.
     - placed timing at SS (run record First bank placement), and the top bench figure
       ``pacing_latency_cycles`` of 7
   * - R5
     - Three carry-propagate divider steps in one stage take about 1.1 ns at
       SS.
     - serious
     - Two steps a stage on a 17-bit partial remainder, ten divider stages,
       rate loop of 16 cycles.
     - placed timing at SS (run record First bank placement), and the bank bench figure
       ``rate_loop_cycles`` of 16
   * - R6
     - A core reset during a ring read leaves the request pending through the
       reset and serves it stale afterwards, or clears the read data while
       the ring side samples it.
     - moderate
     - Reset status crosses each way. The node answers status 1 while the
       core is in reset. The read-data register has no reset. The core side
       acts only on a request that it has seen low after its reset. Minimum
       reset length covers three ``ring_clk`` cycles.
     - top bench, runs handshake (core reset in each cycle of a ring access)
       and reset_ring
   * - R7
     - The refill time wraps, and a flow idle that long sees a small elapsed
       count and waits for credit that should be full.
     - moderate
     - The elapsed count saturates where the lowest rate fills the largest
       cap. A scrubber brings idle flows' refill times forward on the array
       that the query does not use.
     - bank bench, run r7_idle_refill, and the scrubber test at reduced
       counter widths (tests/scrubber)
   * - R8
     - An event's masked write of one half of a rate copy word meets a query
       of the partner flow at the same edge, and the partner's rate read is
       undefined.
     - moderate
     - The macro must return the old word with masked-off bits unchanged,
       which the integration notes require. The written half is forwarded.
     - bank bench, run r8_partner
   * - R9
     - A flow whose feedback arrives more often than its base RTT never
       re-bases, because each event writes its time.
     - moderate
     - The stored time is that of the last re-base.
     - bank bench, run r9_rebase
   * - R10
     - The stage budget counted the whole period as logic and left out the
       flop's clock-to-output and setup and the macro's late launch.
     - moderate
     - Budgets re-derived (654 ps between flops, 510 ps from a macro) and
       marked as estimates.
     - placed timing at SS (run records First bank placement, Top placement on
       the first bank abstract)
   * - R11
     - Register-file clocks running free cost 3.2 mW a pin, and a bank's
       SRAM alone would use most of the top's IR-drop share.
     - moderate
     - SRAM clocks gated by their enables. IR-drop split of 0.5% in a bank
       and 2.5% in the top, with bumps modelled as spread source points.
     - sign-off power and IR checks: bank 0.42% and top 2.37% with the
       banks' power (run records Bank signed off on the single rebudget, Top
       signed off on the single rebudget)
   * - R12
     - Hold from the top's query register to the nearest bank at FF fails by
       about 61 ps once the skew between the levels is counted.
     - moderate
     - The top's tree drives each bank clock pin early by the bank's
       insertion delay, and the remaining skew is in the port budgets.
     - flat setup and hold at SS and FF for each port of each instance on
       the routed levels, and the bank means against the top's in the own
       clock checks (run record Single rebudget)
   * - R13
     - At 512 flows a macro column is 190 um in a core of about 146 um.
     - minor
     - None at 256 flows, which the sizing step chose. The larger size needs
       four columns and a new outline.
     - none at 256 flows
   * - S1
     - A credit kept in whole bytes loses the fraction of each refill. A flow
       below one byte a cycle that is queried every cycle gains nothing per
       query and is never granted.
     - serious
     - The credit keeps the 13 fraction bits of the rate (Q19.13).
     - bank bench, run slow_flow (rates of 7 and 15 units queried every
       cycle)
   * - S2
     - A scrub reads a flow's word while a query of the flow is in flight,
       and its full-credit write lands over the query's debit.
     - moderate
     - The scrub is cancelled when a query of its flow is in P3 to P6 or
       written at the edge of its read, and writes at the queries' stage.
     - scrubber test at reduced counter widths (tests/scrubber), since a
       scrub writes only after 2^29 idle cycles at full width
   * - S3
     - ``fb_ready`` forced low by the reset pin changes between edges, after
       the source has sampled it, and ``pq_ready`` keeps taking queries in
       the cycles before the reset reaches the banks.
     - serious
     - Both ready registers are cleared by the synchronized reset, one cycle
       before the rest of the core domain, and depend on the reset pin
       through no logic.
     - top bench, every run checks that both ready outputs change only after
       a clock edge; runs reset_core and reset_both
   * - D1
     - The banks initialize right after reset from the reset values of the
       configuration, before software can write it, so a lowered line rate
       did not reach flows without feedback.
     - moderate
     - Every query paces at the lower of the flow's rate and ``line_rate``,
       and every update clamps to it.
     - top bench, runs workload and ring (``line_rate`` written below the
       reset value)
   * - D2
     - With every query of a bank on one array, that array gets no scrub
       slot, so an idle flow there can see a wrapped elapsed count. A single
       flow sent at line rate in small packets does this.
     - moderate
     - After 2^16 cycles without a slot the bank raises ``scrub_hold`` and the
       top holds ``pq_ready`` low, which frees a cycle.
     - top bench, run scrub, and the scrubber test at reduced widths
   * - D3
     - The placed top delivers bank inputs later than the first port budgets
       (configuration 725 ps against 470, query 434 against 250, events 309
       against 140, scan 204 against 140).
     - moderate
     - A configuration copy register beside each bank. The budgets were
       changed once from the flat timing of the routed levels, and the top's
       repair is held to them at every bank pin.
     - run records Bank input arrivals against the first budgets, Single
       rebudget
   * - E1
     - At the scrubber test's widths (13, 6, 5) a cadence of 2^(5 + 1)
       makes a walk of 8,192 cycles, the whole wrap. An address is read at
       the same count in every wrap, so a flow drained just before its read
       is never seen saturated and is refused after three wraps.
     - serious
     - The cadence exponent is ``SCRUB_LIMIT_BITS`` + 1, but at most
       ``TIME_BITS`` - ``INDEX_BITS``, so a walk takes at most half the
       count's range. Full width is unchanged at 2^17.
     - scrubber test at reduced widths on the patched RTL
       (``make eco-scrubber``)
   * - E2
     - The first draft bounded N from below by the slot wait, which no power
       of two meets at the test's widths, while the walk compare catches late
       reads up anyway. What matters is the gap between two reads of one
       address.
     - moderate
     - The specification states the gap, 128 N + W, against the window from
       saturation to the wrap, and the test's widths as a case with N below
       W.
     - scrubber test's cadence check, which allows a lag of three reads
   * - E3
     - At 512 flows a bank's walk pointer has 8 bits, and at the test's
       widths the cadence field ran past the top of the count.
     - minor
     - The cap on the exponent in E1 keeps the field inside the count at
       every size, and the text gives the field by the parameters.
     - scrubber test at 512 flows (run in review)
   * - E4
     - The cadence cannot be seen at any port. A scrubber that reads in every
       slot, as release 1.0 did, passes every bench run.
     - minor
     - The scrubber test counts each array's reads against the cadence
       through the hierarchy and fails on more reads than are due or a lag
       of more than three.
     - scrubber test, cadence check; ``make eco-scrubber-fails`` runs it on
       the release 1.0 scrubber, which it must fail
   * - E5
     - Figures of the first draft: the upper bound on N, the cycle in which
       a read falls due, and a patch comment that held only at full width.
     - minor
     - Bound corrected to N = 7 x 2^22 - 513, first reads given from
       ``bank_ready``, comment reworded to the catch-up.
     - none needed, text only
   * - E6
     - A flow idle for 2^29 cycles or more gets the full credit of the cap in
       force at its scrub. After a change of ``burst_cap`` its first answer
       follows the old or the new cap depending on when the scrub came,
       which the cadence moves by up to 2^24 cycles.
     - minor
     - The interface description states that the answer rule holds with the
       configuration unchanged, and what a cap change does to such a flow.
       Release 1.0 behaved the same, only with earlier scrubs.
     - none; it needs 2^29 idle cycles at full width, and was worked by
       reasoning
   * - G1
     - At 800 ps the top's query inputs keep a minimum input delay of zero,
       so they still need about 60 ps of delay at SS to meet hold, and with
       it setup keeps about 3 ps. Hold repair, which stops at a setup margin
       of 20 ps, leaves about 9 ps of hold at FF unrepaired. Repaired without
       that margin, the release's runs gave a setup slack of -0.1 and 1.1 ps,
       which become -14 and -13 ps at 800 ps. Faster cells and sizing cannot
       remove delay that hold needs.
     - serious
     - The plan named a short clock latency to the top's port registers,
       with the query registers clocked early within the bound of G2. On
       the grade's routed top the long branch of the tree to the pacing
       registers put them 13 ps before the mean at SS and 16 ps after it at
       FF, which is what narrowed the window. The grade's top tree is held
       to 10 ps of skew, which brings them to the mean at SS and 9 to 11 ps
       after it at FF, and its hold repair keeps 10 ps of setup in place of
       20 ps. Clocking them early was not needed and was not applied.
     - query input setup at SS and hold at FF on the grade's routed top (run
       record Grade top sign-off)
   * - G2
     - At 800 ps the bound on a port register's distance from its level's
       mean clock arrival is 5% of the period, 40 ps, not the release's
       42 ps. A register placed 41 ps from the mean fails sign-off.
     - minor
     - The specification gives 40 ps for the grade, and the grade's port
       budgets take a skew term of 55 ps in place of 57 ps.
     - clock checks of the sign-off of ``rce_bank_1250`` and
       ``rce_top_1250`` (run records Grade bank sign-off and Grade top
       sign-off)
   * - G3
     - The ECO bank's 28.2 mW of clocked power, scaled by 0.840/0.800, gives
       about 40.0 mW a bank and 188 mW for the engine, above the goals of
       release 1.1 (39.0 mW and 184 mW).
     - minor
     - The grade has no power goal. Its power is recorded, measured with the
       benches run at 0.800 ns, not at the release's period.
     - sign-off power of both grade levels (run record Grade top sign-off),
       and the integration notes, Power of the 1,250 MHz grade
   * - G4
     - Software that writes ``line_rate`` only where it differs from the
       reset value leaves it at 84.0 bytes a cycle, which paces at 840 Gb/s
       at 1.25 GHz.
     - minor
     - The integration notes give the rate units at 1.25 GHz and make a
       write of ``line_rate`` (80.0 bytes a cycle for 800 Gb/s) a required
       step of bring-up.
     - none, a document item (integration notes, Speed grade 1,250 MHz,
       Bring-up of the grade)
   * - G5
     - The external delays scaled to 362 ps and 520 ps read as a relaxed
       target of the block. With a scheduler that still needs 546 ps, the
       query inputs miss by about 23 ps.
     - minor
     - Both delays are stated as requirements on the grade's feedback source
       and transmit scheduler, which must themselves close at 1.25 GHz.
     - none, a document item (specification, Speed grade 1,250 MHz, and
       integration notes, Speed grade 1,250 MHz, Clocks and external delays)
   * - G6
     - The release's constraints fix the period at 0.840 ns and hold the
       release's external delays, so one set of files cannot serve both
       grades unless the locked release files change.
     - minor
     - The release's constraints stay locked, and the grade has four
       constraint files of its own. Only layout scripts may change, and
       releases 1.0 and 1.1 must rebuild to the same final layouts.
     - the release run of release 1.2, in which releases 1.0 and 1.1 rebuild
       to the same final layouts (run record Release 1.2)

Derivative of 2,048 flows
-------------------------

One reader with no part in the plan reviewed the derivative's section against
the requirements, the released sources and the kit's macro views. The reader
found the outlines of both levels, the macro count, the power estimate, the
clock gating of each half of a 256-word array, the port distances and the
RTL's parameterization by the flow count sound, and showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F1
     - At 512 flows a bank initializes for 256 cycles, while the top bench
       requires ``pq_ready`` to rise 128 to 160 cycles after the core reset
       ends, so every top run fails at cycle 161. The directed tests use
       flows below 1,024, so bank index bit 8 stays 0, and the upper macro
       of each pair and the second input of its select are never reached.
     - serious
     - The derivative's bench patch takes the window from
       ``FLOWS_PER_BANK`` / 2 and the size of every flow array from
       ``FLOWS_PER_BANK``, and its directed tests take flows of 1,024 and
       above.
     - the derivative's top bench (10 of 10 runs pass) and coverage, with
       the toggles of the upper halves (run record Derivative function
       checks), and the bench and coverage checks of sign-off at both levels
       (run records Derivative bank sign-off, Derivative top sign-off)
   * - F2
     - At the scrubber test's widths (13, 6, 5) the cadence exponent falls
       to 4 at 512 flows (N = 16). A walk can then take 256 x 64 + 16 =
       16,400 cycles against 8,128 from saturation to the wrap, and in the
       hold test array 0 falls behind, so the cadence check stops the run.
       The reader estimated that it would stop after about ten of the
       test's 100 episodes, and the run stopped after four. At full width
       the scrubber is sound at 512 flows.
     - serious
     - The derivative runs the test at ``TIME_BITS`` 15 (N = 64, a walk of
       at most 16,448 cycles within 32,704), and the specification restates
       the derivation for 256 reads a walk (Derivative of 2,048 flows,
       Scrubber of the derivative).
     - the derivative's scrubber test at ``TIME_BITS`` 15, and its failing
       case on the release 1.0 scrubber (run record Derivative function
       checks)
   * - F3
     - A macro has all its pins on one 33.6 um edge on M4 and blocks M1 to
       M4, so one half of each pair is about 10 um further from the logic,
       about 8 ps on top of the 20 ps of the select. The release bank's
       24.2 ps of setup slack then leaves a stage launched by a pacing array
       near -4 ps, and the plan allowed a register only beyond 5% of the
       period.
     - minor
     - The specification budgets 28 ps for the select and the wire, and
       allows a register after the arrays, reviewed first, for any negative
       slack left after the layout's levers. None was needed: on the routed
       bank the outer halves trail the inner ones by 6 to 18 ps, and the
       pacing arrays' reads keep at least 41.4 ps.
     - timing at SS of the stages that a macro launches, placed and routed
       (run record Derivative trial at placement), the sign-off of both
       levels (run records Derivative bank sign-off, Derivative top
       sign-off), and their flat timing (run record Derivative flat timing
       and rebudget)
   * - F4
     - The identifier reads 0x00524345 at every ``FLOWS_PER_BANK``, so
       software cannot tell a part of 2,048 flows from one of 1,024. On a
       part of 1,024 flows, feedback for flow 1,029 updates flow 5.
     - minor
     - ``id`` gives ``FLOW_BITS`` in bits 31:24 and reads 0x0B524345 in the
       derivative, as the interface description states (Derivative of 2,048
       flows, Identifier of the derivative).
     - a ring read of ``id`` in the derivative's top bench (run record
       Derivative function checks)
   * - F5
     - The plan gave three 128x64 register files in a column as 100.8 um,
       leaving out the release's 0.48 um gaps, which make it 101.76 um.
     - minor
     - Figure corrected. Four in a column would need 135.84 um against the
       signed-off bank's core height of 132.84 um (131.22 um at the first
       synthesis), so four columns are still needed.
     - none, a document item (Floorplan, Bank of the derivative), with the
       outline of run record Derivative bank sign-off

Spare cells and ECO 2
---------------------

One reader with no part in the plan reviewed the section on spare cells and
ECO 2 against the requirements, the released sources, the floorplan and the
sign-off command's notes on ECOs. The reader found the timing of the ECO's
path at SS, scan shift past the new logic, a write of 0 through the ring
handshake, the banks' copy registers and the scrubber's refill bound at a
rate of 1 sound, and showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - K1
     - The zero detect of 19 bits needs about ten cells, among them several
       four-input NORs, and one group holds one, so a stage that takes the
       nearest group cannot complete.
     - serious
     - The two groups beside the configuration registers carry a decode mix
       with three NOR4 each, and the ECO stage takes each kind from the
       nearest spare of that kind, group by group (Floorplan, Spare cells).
     - the ECO 2 stage's list of the spares it used, four NOR4 from two
       groups (run record ECO 2 in metal layers), and the spare check's
       kinds and counts (run record Spare base)
   * - K2
     - The top's ``corner`` and ``pacing`` regions keep out every cell that
       is not a member, so spares land north of the corner region, about
       24 um from ``line_rate``.
     - serious
     - A group whose point falls in a region takes the region's name and
       joins its group before detailed placement, as the port buffers do.
     - the spare check on the placed and final spare-base top, and its
       failing case of group ``corner1`` moved out of the region (run
       records Spare checks of the spare base, Spare base)
   * - K3
     - The floorplan check counts spare flops with their scan enable tied
       low as enables off the tree and flops off a chain, and the scan shift
       simulation stops on flops on no chain.
     - serious
     - The scan stitch and both checks leave out instances named
       ``spare_*``, and the spare check confirms that they are tied and off
       every chain. Spare flops are not marked do-not-touch.
     - the floorplan check and the scan shift simulation on the spare base,
       and the same lines as before on every released layout (run record
       Spare checks of the spare base)
   * - K4
     - The held request data has no reset and is loaded by reads too, so an
       OR into the next state of ``line_rate[0]`` makes a reset after a read
       load 688,129, sets bit 0 without a write and leaves bit 0 unknown after
       reset in the four-state simulation.
     - serious
     - The OR applies only to the value that a write of 0x002 loads, below
       the write decode and the reset. In the layout it enters at the data
       input of the AND-OR cell that loads ``line_rate[0]``, which the reset
       and the decode gate.
     - the ECO bench's reads after reset and after reads, its runs in the
       four-state simulator (run record ECO 2 function checks), and
       sign-off's equivalence check (``equiv``) of the ECO top's final
       netlist with the synthesis of the patched RTL, a full proof of the
       ``line_rate`` cone; sign-off's comparison with the patched RTL
       (``rtl``) leaves 173 of the hop lanes' points to random cycles (run
       record ECO 2 again)
   * - K5
     - At a 15 um pitch the top's free area needs about 72 groups against
       the plan's 20 to 30, and with 30 some cells lie about 16 um from one.
     - minor
     - The top's pitch is 20 um with a reach of 14.5 um, and the floorplan
       document derives the counts: 48 groups over the west column and
       strips, 15 in the channels between banks, three extra and one for a
       cell out of reach.
     - the spare check's distance figure at each level, 10.25 um in the bank
       and 13.81 um in the top (run record Spare base on release 1.1's
       pins; 10.48 and 13.94 um in release 1.4, run record Spare base)

Pins of the grade
-----------------

One reader with no part in the plan reviewed the section on the grade's pins
against the requirements, the grade's budgets and records, and release 1.1's
pin tables, looking for timing and budget faults at the pins. The reader
found sound the ports, edges and layers of release 1.1's tables against the
grade, the banks' orientations, the top's scan pins over the banks' (14 um,
within the 40 um of the scan budgets), the grade's bank budgets worked again
at 0.800 ns with the new distances (the largest bank pin move, 9.6 um, costs
about 7.6 ps against at least 12.7 ps of margin), the pacing pins within the
pacing region, the feedback pins within 12 um of ``fb_ready``, and the ring,
clock and scan enable pins in the regions that the grade's placer used.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - P1
     - A rebudget from the new flat result would be the second change to the
       grade's set, whose scan budgets were already derived again (130 and
       -60 ps to 250 and -55 ps) after its top missed at the clock tree, and
       the thinnest figure, 3.4 ps on the query inputs, is at top ports with
       a fixed outside delay, which no bank budget moves.
     - minor
     - Every bank port keeps the grade's set unchanged, and a delay outside
       a budget is fixed in the layout.
     - flat timing of release 1.2.1 with every bank port of every instance
       within the grade's set; the one delay found outside it
       (``ev_valid`` at ``u_bank3``, 193.8 ps of 180) was fixed by placing
       the event links' bank-side registers under their banks (run record
       Grade on release 1.1's pins, Port budgets, Budget record of the
       1,250 MHz grade)

ECO 3 on every product
----------------------

One reader with no part in the change reviewed ECO 3 (the staging register
cleared by the core reset) on its first layouts: the RTL and bench patches,
the stage on each product's top, the sign-off configurations and the make
and CI steps. The reader found the RTL patch sound, the new-cell form equal
to the patched RTL at all 32 bits of releases 1.1.1, 1.2.2 and 1.3.1, the
reset polarity right in all four products (traced to ``core_rst_n``
through five inversions), and the new paths within setup and hold, and
showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - E1
     - The spare form took four NORs that ECO 2 already used, so the zero
       detect of ``line_rate`` lost its drivers and four staging bits took
       ECO 2's data bits into their next state.
     - serious
     - A spare is taken only while its output is open and every input is
       on a tie-low net, and the stage stops on a touched net with other
       than one driver. The spare form gates the shared load enable instead
       of each bit, with four spares.
     - sign-off of the first layout failed ``structure``, ``equiv``,
       ``rtl`` and ``gatesim``; ``rce_top_metal_eco3`` (run record ECO 3 on
       every product)
   * - E2
     - Release 1.1's top database was written from its DEF and holds no
       supply rules, so the 36 new cells and the fill placed again had their
       supply pins on no net.
     - serious
     - The stage adds the grid's rules where the start database has none,
       and stops on a new cell off the supply nets.
     - sign-off's ``grid`` failed on the first layout; ``rce_top_eco3``
   * - E3
     - No document or record covered the four new releases, and none told
       software for releases 1.0 to 1.4.1 that the register survives a
       reset.
     - serious
     - Releases, integration notes, README and run record, with the rule
       for software on the earlier releases.
     - documents of release 1.1.1 to 1.4.2
   * - E4
     - On the derivative two reset drivers hung 136 um of wire on the reset
       register's own output, which made every core reset path about 65 ps
       later and missed the slew limit by 1 ps at two pins.
     - minor
     - Reset inputs take only leaf nets of the reset tree, which drive no
       buffer.
     - the stage's electrical report has no violation on any product
   * - E5
     - The first spare form spent 40 spares, every NOR near the
       configuration registers, with a weak fan-out that brought the staging
       setup slack to 22.6 ps.
     - minor
     - Gating the shared load enable takes four spares and leaves 118 ps.
     - ``rce_top_metal_eco3``
   * - E6
     - The reset polarity is taken from the register's name.
     - minor
     - The stage stops unless the register has a single inverted output,
       and ``equiv`` proves the result. A resynthesis that moved the
       inverter would be caught there, not by the stage.
     - sign-off ``equiv`` on all four
   * - E7
     - The failing case showed one of the specification's two cases in one
       simulator.
     - minor
     - ``make eco3-fails`` requires the power-up, core reset and all-ones
       failures in the four-state simulator. The two-state failure was shown
       once by hand on release 1.1's RTL (power-up only with the random
       start of the design files), and no make step repeats it.
     - ``make eco3-fails``
   * - E8
     - The staging run could not see a corrupted staged value, and its core
       reset case set 14 of 32 bits.
     - minor
     - The run writes a class pair and reads it back, and stages every bit
       before a second reset.
     - ``make eco3-bench``
   * - E9
     - The frozen tables promised less than they could, and the grade's
       release 1.1 pins rested on the own comparison.
     - minor
     - Each table keeps the clock tree and the mesh layers (M8, M9, V7, V8)
       too. The grade's ECO 3 top keeps its own placement by ``frozen`` and
       release 1.1's pins by ``make pins-compare``.
     - ``make pins-compare``
   * - E10
     - The released tops are no longer signed off by ``make signoff``.
     - minor
     - They are the start databases of ECO 3, held to run release-7's
       layouts by their hashes and signed off in that run. Their
       configurations stay in the tree.
     - Releases, Building
   * - E11
     - ``make eco3`` on an empty build folder stopped on a missing start
       database.
     - minor
     - Each product's ECO 3 target builds its start layout first.
     - ``make signoff`` from a clean checkout built the ECO 3 tops of
       releases 1.1.1, 1.2.2 and 1.3.1 (run release-8)
