Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, each working concrete cases through it. Every finding below showed a failing
case. The plan was fixed for each, and each fix is covered by a test or a run. Later
changes to the architecture get the same review.

A second review of the plan raised R12 to R15.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes collide on a bank. At five lanes, rows 0 and 4 started in cycles 0 and 4
       read the same bank for ten cycles. At four lanes, profile strengths 3, 5 and 7 in
       blocks of six rows put rows 12 and 10 on bank 4 in one cycle. A lane never stalls
       inside a row, so the loser reads another row's word.
     - high
     - A row starts only in a cycle where its bank phase (W_r - T) mod 8 differs from that
       of every lane still streaming.
     - RTL assertion in the row dispatcher (no two lane reads on one bank in one cycle),
       fired in every bench run with all four profiles; the schedule model checks the
       rule at 3 to 6 lanes.
   * - R2
     - The next page's configuration beat rewrites the only configuration register while
       the page before it is still encoded, so that page uses the wrong strengths.
     - high
     - Geometry and profile are held per page, copied when the page takes its first data
       beat, and every unit reads its own page's copy.
     - Bench run with back-to-back pages of alternating profiles and geometries at full
       host rate, every codeword compared with the reference model.
   * - R3
     - A channel stalls with its FIFO full, the write side's clock gate closes, and a
       reset arrives. The gated write pointer keeps its value while the read pointer
       clears, so stale words leave after release.
     - high
     - The clock-gate wrapper opens the gate while its domain's reset is asserted.
     - Bench run resetting each domain alone with one channel stalled and its FIFO full,
       checking the first word on each channel after release; gate-level runs from
       random starts.
   * - R4
     - The lane estimate covers about half of its maps. Counted before sharing, a lane
       that serves all eight strengths in parallel needs about 31,700 XOR2.
     - high
     - The parity is built from the row syndromes in Garner's incremental form, one outer
       stage a cycle, with a map fixed by the stage alone. Only the newest forced
       syndrome is on the stage chain. ROW_LANES follows the trial synthesis.
     - Trial synthesis of the row lane alone, cell count and area against the estimate,
       in runs/.
   * - R5
     - With hardened lanes as macros, sign-off's utilization counts lane outlines and
       reads about 63% in the planned core.
     - high
     - The 48% target is flat: every level's cells plus the SRAMs over the top core,
       measured by a project script, with sign-off's figure recorded beside it.
     - CI floorplan check on the placed top.
   * - R6
     - Rows 3 and 4 start one cycle apart and finish in the same cycle, and both are
       information rows of the seventh stage, whose encoder takes one symbol a cycle.
     - medium
     - Finished rows leave the lanes one a cycle in row order with a ready handshake.
     - RTL assertion in the release logic (ascending row order, at most one row a cycle)
       in every bench run; the schedule model at 3 to 6 lanes.
   * - R7
     - If a page is encoded only after the other page has drained, both channels idle for
       two codewords' encode time at every page change.
     - medium
     - Fill, encode and drain are separate page states, and a full page is encoded while
       the other still drains.
     - Bench workload over at least three pages with both channels ready, counting
       channel cycles with tvalid low.
   * - R8
     - A reset falls between clock edges while a handshake is under way. The ready output
       stays high until the next edge, the neighbour counts the beat taken, and the
       block drops it in reset.
     - medium
     - Superseded by R13: each reset is synchronized into both domains, ports close from
       flip-flops first, and the logic enters reset only after both ports have closed.
     - Bench run asserting each reset just before an edge of each clock, checking that no
       transfer is accepted or offered while the logic behind the port is in reset.
   * - R9
     - The kit's stock don't-use list bars SDF* and ICG*, and scan_replace fails on
       ASAP7, so the scan chains would stay empty.
     - medium
     - The generated kit set-up frees SDFHx* and ICGx1 and bars DFFHQx4. A project step
       swaps flops for SDFH by query and stitches the chains by location.
     - CI scan-target check (scan flops against all flops but the synchronizers, eight
       chains) and the scan shift simulation through every chain.
   * - R10
     - With registers on both sides of every lane port, the chain from a stage's last
       information syndrome to the next stage's first redundancy parity has eight
       registers against the budget of seven.
     - medium
     - The lane's done register feeds the RS encoder directly, the forced syndrome leaves
       the top from its select register, and the lane folds it in within two registered
       cycles. The count is written out in the pipeline chapter.
     - The chain is four cycles when the row waits only on its forced syndrome: two in
       the top, checked by the RTL assertion ``stage_turnaround`` in every bench run and
       profile (profile 3 has a strength step at every stage), and two in the lane,
       measured by the lane's unit bench for every strength. A row that is still in its
       own data-only finish when its stage completes is late for its own reasons; the
       pipeline chapter lists those cases, and the schedule model covers 3 to 6 lanes.
   * - R11
     - Applying the 1.6 ratio to the core and adding an even margin gives a die of
       1.573:1.
     - low
     - The die is 1.6:1 and the core sits inside it with margins in the same ratio.
     - CI floorplan check of die width over height.
   * - R12
     - A reset of one domain alone resets the whole block while its neighbours run on.
       The write path resumes in mid-page, so the parser would take the rest of the old
       page as a new one. A sequencer that saw 100 words of a codeword receives them and
       the next codeword as one packet.
     - high
     - After reset the block discards data beats until a configuration beat arrives and
       shows host_restart, on which the write path resends its pages. chN_tuser marks the
       first word of every codeword, so a sequencer drops a partial codeword.
     - Bench runs resetting each domain alone in mid-traffic and resending.
   * - R13
     - A raw asynchronous reset ANDed into host_tready or chN_tvalid can change the output
       anywhere in the clock period, inside the neighbour's setup window.
     - high
     - Each reset is synchronized into both domains. Ports close from flip-flops at a
       clock edge, and each domain's logic enters reset only after both ports have
       closed.
     - Bench run with each reset just before a clock edge, checking that ready and valid
       change only at edges and that no transfer happens while the logic is in reset.
   * - R14
     - A profile whose strength steps by more than one completes several outer stages at
       once, so one row receives several new forced syndromes together and the chain
       misses seven cycles.
     - high
     - The four profiles are fixed before the lane design, and each uses one contiguous
       range of strengths, so exactly one stage completes at a time. The lane still
       takes forced syndromes in any number, one a cycle.
     - Model test that every built-in profile is contiguous, and the R10 assertion with
       profile 3.
   * - R15
     - At the top each row lane is a macro, and a timing-only view of it carries no power,
       so the top's drop analysis would leave out most of the logic.
     - medium
     - The top's power settings take each lane's power from the lane's own sign-off run,
       which signoff uses by default for a hardened block, and the top's configuration
       states it.
     - The top's sign-off drop run, with each lane's power (1.42 mW) read back from the
       lane's own report: 1.205% at the top against its 2.25% (run r11).

On the latest complete run, r19 (``make signoff`` of ba7fd8b), the cases were covered as
follows:

- R1, R2, R6, R8, R10, R12 and R13: the top's bench passed all its runs in sign-off, with
  the RTL assertions of R1, R6 and R10 active, and gate-level runs passed on the
  synthesized and the final netlists; the top gave SIGNOFF PASS.
- R3: the bench's reset runs and the gate-level runs from random starts passed in
  sign-off, and the four-state reset check found no unknown control output on the final
  netlists.
- R4: the lane's cell count is 7,052 after synthesis, against the trial synthesis
  recorded in run r01.
- R5 and R11: the own floorplan check on the placed top gave 48.0% flat utilization and
  a die of 1.6000:1.
- R7: the workload run counted 0 idle channel cycles at page changes.
- R9: the own scan flush passed through all eight chains of the final netlists.
- R14: the model test of contiguous profiles ran in CI (ba7fd8b, 13 of 13 steps passed),
  and the R10 assertion held with profile 3 in the bench.
- R15: the top's drop run took each lane's power from the lane's own sign-off (1.406 mW)
  and read 1.335% against its 2.25%; the block in all 1.490% of 3% (estimate).

Corrections without a failing case: the fakeram_256x64 has 139 signal pins, and the early
SRAM clock takes its offset from the setup time into the SRAM rather than adding to it.
