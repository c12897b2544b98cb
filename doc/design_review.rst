Llobregat-INFL design review
============================

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards) and reported only faults that they could show with a failing case. A second reading of the plan added the cases marked R2, and a reading of this specification after the first placement added those marked R3. The clock tree's change after the first full pass (the trunk's wire rule and the lane branches, in the plan's clock-tree section) was read the same way, from the requirements and the plan alone, and added R4. The row marked T1 was found by a testbench suite after the RTL freeze. Its figures are the reading's own estimates from the kit's wire and cell data, not extracted results. Each row gives the case, its severity, the fix now in the specification, and the test or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the suites of tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A job that ends inside a block stops between a length code and its distance code, and the next job reads the distance code with the literal/length table.
     - serious
     - A job without its end-of-block ends after the last whole symbol, a match only with its distance code and every extra bit, and ``END_POSITION`` points just past it.
     - ``+test=continuation`` (suite continuation)
   * - DR-2
     - An overrun meets the true end-of-block before it syncs, sends positions that never match, and the job hangs.
     - serious
     - An overrun that decodes an end-of-block, or reaches the end of the data, ends the job there and keeps its tokens.
     - ``+test=dr`` (suite dr, job 0)
   * - DR-3
     - A window that ends short at its chunk's end is never full or closed, so a miss on it is never declared; the overrun can also run into a bank that the lane cannot read.
     - serious
     - A window closes at the end of its chunk or of the data; the overrun waits while past an open window's last entry; a miss is declared past a closed window's last entry or before a symbol that would cross the next chunk's end.
     - ``+test=dr`` (suite dr, jobs 1 and 2)
   * - DR-4
     - A link or a miss from an unresolved chunk acts at once or outlives that chunk's restart, so wrong-path tokens are committed.
     - serious
     - A link or a miss counts only once the overrunning chunk is resolved; a restart discards its earlier link or miss, and the next chunk keeps its window until the new overrun decides.
     - ``+test=dr`` (suite dr, jobs 3 and 4, with long output stalls that fill the token buffers)
   * - DR-5
     - The header rejects a literals-only block (empty distance code) and a block whose only literal/length symbol is the end-of-block.
     - serious
     - Accept what zlib accepts; a distance from an empty table is an error once committed.
     - ``+test=dynamic``, ``+test=dr`` (suite dr, jobs 5 and 6)
   * - DR-6
     - An empty job has no word to carry ``out_last``, and a short last word cannot be told from padding.
     - serious
     - ``out_keep`` on the output stream, a last word with ``out_keep`` zero for an empty job, and the output byte count in ``OUTPUT_BYTES``.
     - ``+test=fixed``, ``+test=dr`` (jobs 7 to 14)
   * - DR-7
     - The next job's words and tables enter while the current job can still restart a chunk.
     - serious
     - The next job's words and tables are taken only after the current job has ended and every lane is idle.
     - ``+test=dr`` (suite dr, jobs 15 and 16, the next START written at DONE)
   * - DR-8
     - BIST and power-up leave garbage in the tables and history, and a job without ``HEADER`` or ``NEW_STREAM`` trusts them.
     - serious
     - ``TABLES_VALID`` and the history count, cleared by core reset and BIST; unused table slots hold invalid entries; BIST starts only while no job runs.
     - ``+test=bist``, ``+test=resets``, ``+test=errors``
   * - DR-9
     - Stacking both tables in the lane's west column needs 105.6 um in a lane 101 um tall.
     - serious
     - The distance table sits at the north of the east column above the token buffer, its address pins level with the literal/length table's.
     - lane floorplan with the legal-macro check in CI
   * - DR-10
     - The token buffer's single port stalls every lane on every drain, taking the modelled throughput under 3.6.
     - minor
     - Lane writes wait in a 16-token queue; the model includes the single port and the stitcher's one token per cycle.
     - reference model estimate; ``+test=sustained``
   * - DR-11
     - The clock trunk's long runs are horizontal, but M7 is vertical.
     - minor
     - Horizontal trunk runs on M6 and vertical ones on M7, at double width and spacing.
     - top clock tree, flat insertion and skew script
   * - DR-12
     - The top's size estimate leaves out the header's code-length flip-flops and the bank port's registers.
     - minor
     - Top estimated at about 19,000 cells; the first synthesis sets the planned size.
     - first synthesis of both levels
   * - DR-13
     - The output delay seen against a late launch clock.
     - none
     - Port budgets count from the mean clock arrival at the port registers, so insertion cancels except for its OCV share.
     - port checks of the full sign-off run
   * - R2-1
     - Input words left over when a job ends early are taken as the next job's data, or the block swallows the next job's words.
     - serious
     - A job always takes and drops the rest of its ceil(length / 16) words, after errors too, before it ends.
     - ``+test=leftover``
   * - R2-2
     - An overrun declares a miss at a distance code that would cross the chunk end, and the restart reads that distance code as a literal/length code.
     - serious
     - The crossing test covers the whole match, and the restart begins at the match's length code.
     - ``+test=dr`` (suite dr, job 17: the distance extra bits cross the chunk end, and the restart is at the length code)
   * - R2-3
     - The throughput budget leaves out the overrun that every chunk decodes until it syncs.
     - serious
     - The reference model counts sync distance and chunk start-up.
     - reference model estimate; ``+test=sustained``
   * - R2-4
     - A job whose data ends inside the block header has no defined end.
     - serious
     - A header that reaches past the job's last bit ends the job with ``HEADER_TRUNCATED``, clears ``TABLES_VALID`` and reports the start position.
     - ``+test=errors``
   * - R3-1
     - A job ends with an error while the lanes hold guessed chunks of match-dense data, up to 256 tokens each. Nothing frees those tokens, so in the next job a guessed chunk on such a lane stalls with its window still open, the overrun before it waits on that window, and the job deadlocks.
     - serious
     - At the start of a job the stitcher loads each lane's free pointer from the lane's write pointer.
     - ``+test=leftover,stall,overrun`` (suite stall; without the reload the second job hangs)
   * - R3-2
     - The output stream's 625 ps leaves no room once the launch clock's 500 ps of insertion is added.
     - none
     - Port budgets count from the mean clock arrival at the port registers, so insertion cancels but for its OCV share; the plan now derives the budgets and gives ``in_ready`` its 560 ps.
     - port checks of the full sign-off run
   * - R3-3
     - ``BAD_LENGTH`` both sends no word and, as an error job, sends a last word; and the source rule asks for words that are never taken.
     - serious
     - A ``BAD_LENGTH`` job sends no word and takes none, and the source sends no words for it.
     - ``+test=registers`` (lengths 0, 16,385 and 32,767)
   * - R3-4
     - A job of 16 bytes may end with two words or with three.
     - minor
     - The last word holds 1 to 8 bytes; ``out_keep`` zero only for a job that sends nothing.
     - ``+test=fixed`` (output lengths 0 to 7 modulo 8)
   * - R3-5
     - The 8-cycle bound cannot be seen at the ports, where a word leaves only when full.
     - minor
     - The bound is stated for the stitcher's output register and held by its assertion.
     - the stitcher's assertion in every run
   * - R3-6
     - The decode loop's budget leaves out the 5% derate.
     - minor
     - The budget is restated at about 1,040 ps.
     - the lane's placed timing
   * - R3-7
     - A request past the job's end could return ahead of an earlier request that waits for its word.
     - minor
     - Past-end words return in request order; the bank port serves each lane's queue from its head only.
     - ``+test=leftover``, ``+test=resets`` (input gaps)
   * - R3-8
     - A minimum-length core reset can begin and end before the register side sees it, so an acknowledged write can be lost.
     - minor
     - Stated in the interface: such an access may be applied and then cleared, and software repeats it.
     - ``+test=resets`` (sweep across a write)
   * - R3-9
     - The state that ``BAD_LENGTH`` and ``NO_TABLES`` jobs change is not stated.
     - minor
     - The interface lists what each ending keeps.
     - ``+test=registers``, ``+test=errors``
   * - R3-10
     - ``RESTARTS`` cannot be predicted from the interface.
     - minor
     - The interface gives the chunk size, the guess rule and the window depth, and names the reference model for the count.
     - ``+test=dr`` (restarts where the model is sure)
   * - R3-11
     - A chunk of 2-bit matches commits more than 320 tokens, and the resolver reads its limit as lying behind the sync entry and sends the chunk's start again. Found while building the stall suite.
     - serious
     - The limit is measured from the last limit sent, within the 256-token buffer.
     - ``+test=leftover,stall,overrun`` (suite stall, chunks of about 330 and 500 tokens, where present)
   * - R4-1
     - The wire rule covers the trunk, but the branches' layers are left to the router. At slow, the split arm (122 um) and the pair arm (61 um) take 101 ps on M6, 127 ps on M4 and 142 ps on M3, so lanes whose arms land on different layers can differ by 26 to 41 ps.
     - moderate
     - Every net from the clock port to each lane buffer takes the trunk's rule (r16). The layers stay the router's choice (M4 to M7 for clocks), so the spread of the four lane pins' arrival is measured in each run. Open.
     - the flat clock-tree check at every corner (lanes listed apart)
   * - R4-2
     - The plan does not say which wire figures the tree stage balances on. With the kit's default clock wire (51.4 ohm/um, 4.3 times M6's resistance) the trunk reads 553 ps at slow instead of about 303 ps, and a tap balanced on it would leave the top's southwest registers about 230 ps after the lanes once routed.
     - moderate
     - The tree stage estimates clock wires on M5 (about 19 ohm/um). Balancing on global-route parasitics is open.
     - the flat clock-tree check at every corner on the routed design
   * - R4-3
     - The plan quotes the deck's width rule too narrowly. The technology LEF's width table allows only 1, 5, 9, 13 and 17 times the minimum on M4, M6 and M7, so a triple-width trunk would pass W.3 and still fail in the router, and the no-bend rule covers every shape on M4 to M7.
     - minor
     - The plan states the trunk at the layers' own width. No wider wire is needed, since single width costs about 14 ps at slow over the whole trunk (303 ps against 289 ps).
     - sign-off drc on the top's GDS
   * - T1
     - A restarted chunk whose overrun takes one token for each literal of the next chunk (2-bit literals, 47-entry windows that never match) runs its pass to about 513 tokens, since the lane decodes on while the miss's reply is on its way. The lane's ``drained`` and limit compares measured both pointers from the chunk's head in 9 bits, so the pass wrapped, and the lane stayed in its drain phase and the job hung.
     - serious
     - The write pointer is compared with the final and bound pointers directly, which are never 256 tokens from it.
     - ``+test=leftover,stall,overrun`` (suite overrun; without the fix no stream transfer for 20,000 cycles after 182 of 1,014 words)
