Llobregat-INFL design plan
==========================

Llobregat-INFL is a four-lane speculative Deflate decoder for a storage offload controller, built in ASAP7 with a core clock of 800 MHz. A job of up to 16 KiB of compressed data, within one Huffman block, is written into four input banks. A header unit decodes the block header and writes the decode tables into every lane. The job's data is cut into 128-byte chunks, and lane k mod 4 decodes chunk k from a guessed start. A resolver links each chunk to the one before it, restarts a chunk whose guess was wrong and commits tokens in stream order. A stitcher turns committed tokens into bytes with a 32 KiB history window. What is seen at the ports is in the interface description (Llobregat-INFL interface); this page covers what is inside.

Levels and units
----------------

The top level is ``infl``. The lane ``infl_lane`` is hardened once and placed four times as ``u_lane0`` to ``u_lane3``, west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``infl_lane_fetch``
     - lane
     - Bank requests, a three-word bit buffer and the bit window
   * - ``infl_lane_decode``
     - lane
     - The two-cycle decode loop, extra bits, length and distance bases
   * - ``infl_lane_token``
     - lane
     - Token packing, the write queue, token buffer writes and reads
   * - ``infl_lane_sync``
     - lane
     - The sync window and its match
   * - ``infl_lane_ctrl``
     - lane
     - Chunk sequencing, overrun, restart and the table write port
   * - ``infl_lane_bist``
     - lane
     - March C- on the three lane macros
   * - ``infl_instream``
     - top
     - Input stream into the banks
   * - ``infl_bankport``
     - top
     - Bank arbitration, own and next bank data to each lane
   * - ``infl_header``
     - top
     - Header decode, canonical codes, table build and broadcast
   * - ``infl_resolver``
     - top
     - Chunk states, window queries, restarts and commit order
   * - ``infl_stitcher``
     - top
     - Token fetch, match expansion, history and output packing
   * - ``infl_regs``
     - top
     - Register file, its ``reg_clk`` side and crossing, and the job sequence
   * - ``infl_bist``
     - top
     - March C- on the eight top macros

SRAMs, clock gates and synchronizers sit behind wrappers: ``infl_sram_256x128``, ``infl_sram_256x64``, ``infl_sram_128x64``, ``infl_sram_256x256``, ``infl_clock_gate`` and ``infl_sync``. Shared sizes, entry and token formats and error codes are in the package ``infl_pkg``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Use
   * - ``fakeram_256x128``
     - ``infl_sram_256x128``
     - 4 top, 1 per lane
     - Input banks; literal/length table
   * - ``fakeram7_256x256``
     - ``infl_sram_256x256``
     - 4 top
     - History window
   * - ``fakeram7_128x64``
     - ``infl_sram_128x64``
     - 1 per lane
     - Distance table
   * - ``fakeram_256x64``
     - ``infl_sram_256x64``
     - 1 per lane
     - Token buffer

Every macro has one port. It reads on the rising edge after the address and returns the old word on a write. Read data is valid only in the cycle after a read, and the testbench's models scramble it otherwise. No macro has a write mask. Clock-to-output is 218 ps, and setup and hold are 50 ps.

Each wrapper holds the macro's BIST collar: one mux level, selected by ``bist_sel``, between the functional port and the BIST port (``bist_ce``, ``bist_we``, ``bist_addr`` and a background bit ``bist_bit`` that is written to every data bit). Outside BIST, ``test_mode`` holds the chip enable low.

Formats
-------

Bit positions are 18 bits wide, because the position just past a full 16 KiB job is 131,072. Chunk k covers positions 1024k to 1024k + 1023 and lives in bank k mod 4 at word addresses 8(k / 4) to 8(k / 4) + 7. Input word j goes to bank (j / 8) mod 4 at address 8(j / 32) + j mod 8.

Table entries
~~~~~~~~~~~~~

The literal/length table holds 1,024 entries of 32 bits, four to a word, with a 9-bit root at entries 0 to 511 and second-level tables from entry 512. The distance table holds 512 entries of 16 bits, four to a word, with an 8-bit root at entries 0 to 255 and second-level tables from entry 256. Entry e is in word e / 4 at bits 32(e mod 4) (or 16(e mod 4)) upward. A root entry is indexed by the next 9 (or 8) bits of the stream, least significant bit first, which is the bit-reversed code, and is repeated for every value of the bits beyond its code.

.. list-table:: Literal/length entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - kind
     - 0 invalid, 1 literal, 2 length, 3 end-of-block, 4 link
   * - 28:25
     - code bits
     - Code bits used at this level; for a link, the second-level index width
   * - 24:21
     - extra bits
     - Extra bits of a length (0 to 5)
   * - 20:16
     - zero
     -
   * - 15:0
     - value
     - Literal byte, length base (3 to 258), or for a link the first entry of its second-level table

.. list-table:: Distance entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - kind
     - 0 invalid, 1 distance symbol, 2 link
   * - 13:10
     - code bits
     - Code bits used at this level; for a link, the second-level index width
   * - 9:0
     - value
     - For a symbol, extra bits in 9:6 and the symbol (0 to 29) in 4:0; for a link, the first entry of its second-level table

Second-level tables follow the root in an order that the header unit chooses: wider tables first in code order, then two-entry tables in pairs that share a word. A link entry gives the first entry of its table, so the lanes need nothing else. A link consumes the root bits (9 or 8). The second-level entry is then read at the link's value plus the next index-width bits, and its code bits count only the bits beyond the root. Symbols 286 and 287 of the literal/length code and 30 and 31 of the distance code get invalid entries that keep their code bits, so a lane can tell where such a code ends. A slot that no code reaches holds zero, an invalid entry with no code bits. The header rejects every other incomplete code, so such slots occur only in a table whose code is a single symbol of length 1 and in a distance table with no code.

Tokens
~~~~~~

A token is 64 bits. It holds up to four literals, or up to two literals and a match, or an end-of-block, or an error, with the start position of its first symbol. Overrun symbols are stored one to a token.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:47
     - pos
     - Start position of the first symbol (17 bits, since no symbol starts at 131,072)
   * - 46:44
     - literals
     - Number of literals, 0 to 4
   * - 43
     - match
     - The token ends with a match
   * - 42
     - end_of_block
     - End-of-block; payload bits 17:0 give the position just past it
   * - 41
     - error
     - Invalid code at pos; payload bits 3:0 give the error code
   * - 40:0
     - payload
     - Literal i in bits 8i + 7 to 8i; for a match, its length in 24:16 and its distance in 40:25

Job sequence
------------

1. Software writes the job's length, start bit and flags and then ``START``. The register unit latches them, and the input stream takes ceil(length / 16) words into the banks.
2. With ``HEADER`` set, the header unit reads the block header from banks 0 to 2 as the words arrive (a dynamic header can reach 290 bytes), decodes it and writes both tables into all four lanes at once. A fixed-code block gets the fixed tables. Without ``HEADER``, the tables of the last header stay and decoding starts at the start bit.
3. Chunks that lie wholly inside the header carry no tokens. The chunk that holds the first symbol starts there, exactly. Every later chunk starts at its own first bit, as a guess.
4. The lanes decode, the resolver links and commits, and the stitcher writes bytes to the output stream.
5. The stitcher ends the job at the first committed end-of-block or error, or at the resolver's job end, and sends the last word. The register unit then tells the resolver to drop every chunk, and the job is over once every lane is idle and every input word has been taken.

The next job's words and tables are taken only after that, since a chunk that has been decoded can still restart. Input words that the job does not need are taken and dropped, so the next job's words always start at its own first word.

Chunks, sync and resolution
---------------------------

Chunk k is decoded by lane k mod 4 from bank k mod 4, and a lane's overrun reads bank k + 1 mod 4.

1. A lane records the start positions of its chunk's first ``SYNC_DEPTH`` literal/length symbols in its sync window, each with the token pointer and literal slot that hold it. Distance codes are never recorded, because two decoders at one position agree from there on only when both expect a literal/length code. A window closes when it is full, when its decode reaches the end of its chunk or of the data, or when a speculative decode hits an error or an end-of-block.
2. When a lane has decoded to the end of its chunk it goes on into the next chunk (the overrun), and sends the position of each new literal/length symbol through the resolver to the next lane, which matches it against its window. The first match is the sync point. The next chunk's tokens before the matching entry are dropped, and so are the overrun's tokens from the sync point on.
3. The overrun waits while it is past the last entry of a window that is still open. It is a miss when it passes the last entry of a closed window (an empty one too), or when its next symbol would cross the end of the next chunk. A match counts as one symbol here, with its distance code and every extra bit, so an overrun never stops between a length and its distance. Here and at the end of the data, an invalid code is judged by its end like any other symbol. Only a slot that no code reaches is judged by its first bit, and counts once that bit lies inside the next chunk or the data. A symbol that would cross the next chunk's end is a miss even where it sits on a window entry, and an end-of-block ends the job (rule 4) even past a closed window's last entry. On a miss the next chunk's tokens are dropped and its lane restarts it, exactly, at the start of the symbol where the overrun stopped. The overrun's tokens are kept.
4. An overrun that decodes an end-of-block, or reaches the end of the job's data, ends the job there. Its tokens up to that point are kept and later chunks are dropped.
5. A link or a miss counts only once the overrunning chunk is resolved. A chunk is resolved when it started exactly, when the chunk before it is resolved and linked to it, or when it is restarted. A restart discards the restarted chunk's own earlier link or miss on the chunk after it, and that chunk keeps its window until the new overrun decides.
6. A lane finishes its chunk, overrun included, and keeps its window until its chunk is resolved. Only then does it start its next chunk. A lane whose token buffer is full stalls and goes on as the stitcher drains it.
7. Tokens are committed in chunk order, from the sync entry to the sync point of the next chunk. Errors, end-of-block symbols and distances count only when committed.
8. The end-of-block symbol, once committed, ends the job, and chunks after it are dropped.

As an example, take a job whose header ends at bit 2,100. Chunks 0 and 1 carry nothing, chunk 2 starts exactly at 2,100 on lane 2, and chunks 3, 4 and 5 start as guesses at 3,072, 4,096 and 5,120 on lanes 3, 0 and 1. Lane 2 decodes to 3,072 and then overruns into chunk 3. If its third overrun symbol starts at 3,081 and lane 3's window holds 3,081, chunk 3 is linked there: lane 2's tokens up to 3,081 and lane 3's tokens from 3,081 on are committed. Had lane 3's window been closed with its last entry at 3,075, the overrun would have missed at its first symbol past 3,075 and lane 3 would restart chunk 3 at that symbol.

Unit interfaces
---------------

Every interface below is synchronous to ``clk``. A pulse is high for one cycle. Long paths are registered at both ends, and the top adds those registers, so the latencies below are counted at the units' own pins.

Lane ports
~~~~~~~~~~

Every lane input is captured by a flip-flop next to its pin, and every lane output comes from a flip-flop or from the token buffer's read data. All signal pins sit on the lane's south edge.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock; synchronous reset from the top's reset tree
   * - ``bank_req``
     - out
     - 1
     - Word request pulse
   * - ``bank_next``
     - out
     - 1
     - 0 reads the lane's own bank, 1 the next lane's bank
   * - ``bank_addr``
     - out
     - 8
     - Word address in that bank
   * - ``bank_valid``
     - in
     - 1
     - Returned word valid, in request order
   * - ``bank_data``
     - in
     - 128
     - Returned word
   * - ``tbl_ll_we``, ``tbl_dist_we``
     - in
     - 1
     - Write one literal/length or distance table word
   * - ``tbl_addr``
     - in
     - 8
     - Table word address
   * - ``tbl_data``
     - in
     - 128
     - Table word; a distance word uses bits 63:0
   * - ``res_*``
     - both
     -
     - Chunk start, window queries and replies, overrun and chunk status (see Resolver)
   * - ``tok_rd_en``
     - in
     - 1
     - Token read
   * - ``tok_rd_addr``
     - in
     - 8
     - Token address
   * - ``tok_rd_data``
     - out
     - 64
     - Token, at the lane's pin two cycles after ``tok_rd_en`` is at its pin
   * - ``tok_free``
     - in
     - 9
     - The stitcher's free pointer: token slots before it (modulo 512) may be reused
   * - ``tok_wr_ptr``
     - out
     - 9
     - Tokens before this pointer are in the token buffer; read by the stitcher at the start of a job
   * - ``bist_start``
     - in
     - 1
     - BIST start pulse
   * - ``bist_done``
     - out
     - 1
     - BIST finished (level, until the next start)
   * - ``bist_fail``
     - out
     - 3
     - Fail flags: literal/length table, distance table, token buffer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains, stitched in the flow; ``scan_out`` is tied low in the RTL

A lane has at most four bank requests outstanding. The bank port returns their words in order, after at least four cycles. A request waits in the bank port until its word has arrived from the input stream, and a request for a word at or past ceil(length / 16) returns zero without waiting for the input, behind any earlier request of that lane. The bank port takes a request from every lane in every cycle.

The token buffer has one port. Stitcher reads go first, and lane writes wait in a queue of 16 tokens. Token pointers are 9 bits, the address and a wrap bit, so a full buffer and an empty one differ. A lane stalls while its write pointer is 256 ahead of ``tok_free``.

Resolver and lanes
~~~~~~~~~~~~~~~~~~

The ``res_`` ports carry the chunk start (chunk number, start position, exact or guessed, restart), window queries in and replies out, overrun positions and ends out, the token marks of each chunk and the chunk status (done, window count, error, stop position). Their exact list belongs to the lane and the resolver together and is given in ``infl_lane``'s port list.

Job sequence to resolver
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port (on ``infl_resolver``)
     - Dir
     - Width
     - Function
   * - ``job_go``
     - in
     - 1
     - Pulse: start the job's chunks
   * - ``job_first_pos``
     - in
     - 18
     - Position of the first symbol; equal to ``job_data_end`` when there is nothing to decode
   * - ``job_data_end``
     - in
     - 18
     - Eight times the job length
   * - ``job_stop``
     - in
     - 1
     - Pulse: the stitcher has ended the job; drop every chunk and go idle
   * - ``rsv_idle``
     - out
     - 1
     - No chunk is active and every lane is idle
   * - ``rsv_restart``
     - out
     - 1
     - Pulse for each restarted chunk

Resolver to stitcher
~~~~~~~~~~~~~~~~~~~~

Commits flow as a valid/ready stream of descriptors, in chunk order. A chunk's first descriptor has ``cmt_start`` set; later ones move its limit forward as more of its tokens become committed and written, and the last has ``cmt_last`` set. A job always ends with a descriptor that has ``cmt_last`` and ``cmt_job_end`` set, with an empty range if there is nothing to commit.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port (on ``infl_stitcher``)
     - Dir
     - Width
     - Function
   * - ``cmt_valid``, ``cmt_ready``
     - in, out
     - 1
     - Handshake
   * - ``cmt_lane``
     - in
     - 2
     - Lane that holds the chunk
   * - ``cmt_start``
     - in
     - 1
     - First descriptor of a chunk: reading starts at ``cmt_first``, literal slot ``cmt_slot``
   * - ``cmt_first``
     - in
     - 9
     - First token pointer
   * - ``cmt_slot``
     - in
     - 2
     - First literal of the first token to use
   * - ``cmt_limit``
     - in
     - 9
     - Tokens before this pointer are committed and written
   * - ``cmt_last``
     - in
     - 1
     - The limit is final for this chunk
   * - ``cmt_job_end``
     - in
     - 1
     - With ``cmt_last``: the job ends after this chunk
   * - ``cmt_end_pos``
     - in
     - 18
     - With ``cmt_job_end``: position just past the last whole symbol

The stitcher also ends the job at the first committed end-of-block or error token, and ignores descriptors after that until the job ends.

Stitcher and lanes
~~~~~~~~~~~~~~~~~~

The stitcher drives ``tok_rd_en``, ``tok_rd_addr`` and ``tok_free`` of each lane from its own flip-flops. The top adds one register beside each lane and one beside the stitcher on the read data, so a token is at the stitcher's input exactly four cycles after its read leaves the stitcher. The stitcher's free pointer for a lane is its read pointer in the chunk that it is draining on that lane, and the end of the last chunk that it drained there otherwise. At the start of a job the stitcher loads each lane's free pointer from that lane's ``tok_wr_ptr``, because the lanes are idle then and every token of the last job's dropped chunks is dead. Without that, the dropped tokens of a job that ended early would hold up to 256 slots, and a guessed chunk of the next job could stall with its window still open while the overrun before it waits on that window.

Job sequence to stitcher
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port (on ``infl_stitcher``)
     - Dir
     - Width
     - Function
   * - ``st_job_go``
     - in
     - 1
     - Pulse at the start of a job, before its first descriptor
   * - ``st_new_stream``
     - in
     - 1
     - With ``st_job_go``: clear the history count
   * - ``st_hist_clear``
     - in
     - 1
     - Pulse: clear the history count (BIST)
   * - ``st_done``
     - out
     - 1
     - Pulse: the last word has been taken
   * - ``st_bytes``
     - out
     - 32
     - With ``st_done``: bytes sent
   * - ``st_error``
     - out
     - 4
     - With ``st_done``: 0, ``INVALID_CODE`` or ``DISTANCE``
   * - ``st_end_pos``
     - out
     - 18
     - With ``st_done``: position just past the end-of-block, or the descriptor's end position
   * - ``st_hist_bytes``
     - out
     - 16
     - History bytes written since ``NEW_STREAM``, saturating at 32,768
   * - ``hist_*``
     - both
     -
     - Functional ports of the four history SRAMs, which the top instantiates

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port (on ``infl_header``)
     - Dir
     - Width
     - Function
   * - ``hdr_go``
     - in
     - 1
     - Pulse: decode a block header at ``hdr_start_pos``
   * - ``hdr_start_pos``
     - in
     - 3
     - Start bit
   * - ``hdr_data_end``
     - in
     - 18
     - Eight times the job length
   * - ``hdr_rd_req``, ``hdr_rd_word``
     - out
     - 1, 10
     - Input word request by word index; at most four outstanding
   * - ``hdr_rd_valid``, ``hdr_rd_data``
     - in
     - 1, 128
     - Returned words, in request order
   * - ``tbl_ll_we``, ``tbl_dist_we``, ``tbl_addr``, ``tbl_data``
     - out
     -
     - Table writes to all four lanes, one word a cycle
   * - ``hdr_done``
     - out
     - 1
     - Pulse: header decoded and every table word written, or an error found
   * - ``hdr_error``
     - out
     - 4
     - With ``hdr_done``: 0, ``BLOCK_TYPE``, ``BAD_HEADER`` or ``HEADER_TRUNCATED``
   * - ``hdr_first_pos``
     - out
     - 18
     - With ``hdr_done``: position of the first symbol
   * - ``hdr_final``
     - out
     - 1
     - With ``hdr_done``: the block's ``BFINAL`` bit

The header writes every word of both tables (256 and 128), so slots that no code reaches become invalid. A fixed-code block gets the fixed tables through the same writes.

BIST
~~~~

``infl_lane_bist`` and ``infl_bist`` each run one March C- sequence (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over addresses 0 to 255, with a macro of 128 words left idle above its last address. They drive every collar's BIST port, compare the read data with the expected background in the next cycle, and keep a sticky fail flag for each macro.

Decode loop
-----------

A lane looks up one symbol every two cycles. In the first cycle the table macro reads, and its data, after a four-to-one entry select, is registered. In the second the registered entry gives the bits that the symbol uses (code plus extra bits, up to 28), a mux of pre-shifted bit windows picks the next index, and the index goes to the address pins of both tables. The position add and the window refill run beside this path and never feed it within the cycle. The entry register sits next to the address pins, so the macro's read data makes the long trip in the first cycle, which has room.

The second cycle is the lane's critical path. At the slow corner it has 1,250 ps, less 40 ps of uncertainty, 55 ps of macro setup (50 ps plus the 10% derate of a typical-only view) and about 63 ps of derated clock-to-output. With the 5% late derate on the remaining cells and wires, (1,250 - 40 - 55 - 63) / 1.05 leaves about 1,040 ps for the entry decode, the window mux, the BIST collar mux and the wire.

A match takes a length lookup and a distance lookup, so four cycles, and a code longer than the root takes two more cycles for its second-level lookup.

Port budgets
------------

The stated input and output delays are read as the outside share of every pin of an interface, whichever way it points, so ``in_ready`` carries the input stream's 560 ps as an output delay and ``out_ready`` the output stream's 625 ps as an input delay. The register port has 2.0 ns each way on ``reg_clk``, and the test pins 40% of their clock's period. The budgets count from the mean clock arrival at the port registers (``at_mean_arrival`` in the SDC), so the tree's insertion cancels out of them except for its OCV share. For ``out_data`` that leaves 1,250 - 40 - 625 = 585 ps for the output register's clock-to-output, derated, and the wire to the east edge, less about 5% of the insertion (about 25 ps).

Stitcher and history
--------------------

The stitcher takes one committed token per cycle from the lane that holds the chunk and writes up to 8 bytes per cycle. History word w (32 bytes) is in SRAM w mod 4 at address w / 4, so a copy reads two consecutive words from two SRAMs in one cycle and a byte rotation picks 8 bytes. Writes are whole words from a 32-byte write line, since the SRAMs have no mask. A copy whose source is still in the write line, in flight to an SRAM, or inside the current 8 bytes (distance under 8) is served from a flip-flop copy of the last 64 bytes. A read that meets a write on the same SRAM waits one cycle.

A committed token reaches the stitcher's output register within 8 cycles when nothing stalls. The stitcher issues the token read in cycle 0, the token buffer reads in cycle 1, the registers beside the lane and beside the stitcher take cycles 2 and 3, the history read issues in cycle 4 and returns in 5, the rotation takes 6 and the output register 7. Literals skip the history read. An assertion in the stitcher holds this bound.

Throughput
----------

The reference model (``model/timing.py``) steps the lanes, the resolver and the stitcher cycle by cycle over the chunk passes that its speculative model finds. It counts the header, chunk start-up, the overrun of every chunk up to its link or miss, restarts, the token buffer's single port with its 16-token write queue, and the stitcher's one token and 8 bytes per cycle. On the sustained suite (three 16 KiB dynamic blocks at about 2.5:1) it gives 3.92 bytes per cycle at every window depth from 64 to 128. The lanes alone would give 5.2 and the stitcher alone 5.2, so neither bounds it. The rest is lost to the header (about 800 cycles a job, when the lanes are idle), the overruns (8 to 10 symbols a chunk) and lanes that wait for their chunk to be resolved before they start the next. The testbench measures the figure on the RTL.

Test
----

Every flip-flop is on a scan chain. A lane has four chains, and its chains leave the top through their own ports. The top's core flip-flops form four chains and the ``reg_clk`` flip-flops one, so the top has 21. A chain has one clock, and no chain ends on a synchronizer's first stage. Clock gates are ICG cells with their test enable on ``scan_en``. ``test_mode`` holds every SRAM's chip enable low outside BIST. March C- runs on all 20 macros at once and is started and read through the register port.

RTL freeze
----------

The RTL is frozen at commit 10cb2c9. Since then it changes only for a reason from a report, a review or a failing test, and each such change names its reason in the commit. The first came from a failing test (f283d7e): the lane's control measured token pointers from the chunk's head in 9 bits, so a restarted pass that ran past 512 tokens hung the lane in its drain phase (the overrun suite, design review row T1). The fix synthesizes to 18,846 logic cells against 18,900 for the same flow before it, and the outline below stands. The second came from failing tests in the errors and overrun suites (024cf53): the header wrote the entries of symbols 286, 287, 30 and 31 without their code length and the lanes judged an invalid code by its first bit, so a code cut by the data end or by the next chunk's end ended a valid job with ``INVALID_CODE``. The header and the lane's decode change, the lane synthesizes to 18,829 logic cells and the top's own logic to 43,088 (r25), and the outline stands. Both levels were laid out again on that RTL: the lane signs off in r25 (eec567f) and the top in r28 (492b51f). The lane's outline follows from the frozen RTL: 19,036 logic cells at a sync depth of 128, a core of 110.11 x 110.16 um sized for 50% at the floorplan and 53.2% at global route (flow of b29a4ee), and a die of 112.27 x 112.32 um with its 1.08 um margins.

Floorplan
---------

A lane's standard cells come to about 3,000 um2 (22,000 cells at an average of 0.135 um2 with scan flip-flops) and its macros to 2,468 um2 (16.72 x 84, 16.72 x 21.6 and 16.72 x 42 um). At 54% utilization, counting cells, taps and macros over the core, the core is about 10,100 um2, or 100 x 101 um. The routed lane is held to that 54%. Placement repair, the clock tree and hold repair add about four points to the figure at the floorplan, so the flow sizes the core for 50% there. The literal/length table stands at the north of the lane's west column with its pins facing east. The distance table sits at the north of the east column facing west, above the token buffer at the southeast, so the two tables' address pins are level near the north edge and the decode loop lies between them, about 60 um across. Stacking both tables in one column would need 105.6 um, more than the lane is tall. The lane's signal pins are on its south edge, with the clock pin at the middle.

The top is a 3:2 outline. The four lanes sit in a row along the north core edge, west to east, with channels of 10 um (12 um at most) that hold nothing but the top's power and, where needed, top routing on M7. With 100 um lanes the die would be about 440 x 293 um. The lanes of the frozen RTL are 110.1 x 110.2 um (core), which makes the die 490.06 x 326.70 um. Below each lane sits its input bank, a little south of the lane's pins. The history SRAMs sit along the south edge toward the east, in two facing pairs with the stitcher between them, and the output registers at the east edge. The header, the input stream's front end and the register port lie toward the southwest, and the resolver in the middle under the lanes. Macros keep R0, MY, MX or R180, so their M4 pins leave horizontally, and each faces the logic that it serves.

Long paths are registered at both ends: the bank data to the next lane (bank 0 to lane 3 is about 350 um), the token buses to the stitcher, the table broadcast and the input words to bank 3.

Clock tree
----------

``clk`` enters at the southwest corner. A trunk runs to a point under the middle of the lane row and splits into equal branches to the four lane clock pins, and the top's own flip-flops and macros hang on it at delays that match the lanes' internal insertion. Insertion must stay within 600 ps and skew within 100 ps over every register and macro clock pin of the whole hierarchy, at every corner. We plan about 350 ps for the top's part and 150 ps inside a lane. The trunk's horizontal runs are on M6 and its vertical runs on M7, both at double width and spacing.

Change after the first full pass (r15): the kit's deck bars widths that are an even multiple of the minimum on M4 to M7 (rule W.3) and bends on those layers (AUX.3), and the technology LEF allows only 1, 5, 9, 13 and 17 times the minimum width there. The trunk at double width broke both rules, and the detailed router left Rect Only markers on it. The trunk and the lane branches now take the layers' own width at double spacing (a non-default rule on M4 to M7). By the design review's estimate (R4-3) this costs about 14 ps at slow over the whole trunk. Its buffers stand about 120 um apart, so the narrower wire adds its resistance to each stage. The branches run from the split under the middle of the lane row to one buffer between each pair of lanes and then to one buffer under each lane's clock pin, so that every lane sees the same number of stages and a last wire of about 13 um; before, one buffer drove two lane pins some 120 um apart, and the tree stage's leaf splitting cut those nets unevenly (lane clock pins 312 to 379 ps at global route). The top's tap is balanced so that the mean arrival at its registers meets the middle of the lanes' earliest and latest internal insertion, from the lanes' views.

Change on the finished layout (r18): timing of the flow and of the lane's views now reads the extraction back from its SPEF, one corner at a time, as sign-off does. Annotated within the session, the same extraction had read the lane's clock-tree paths at 132 to 194 ps at slow where its SPEF gives 168 to 262 ps, and the top's clock about 200 ps early, so the tap balance of r16 put three delay buffers ahead of the lanes that they did not need. Read from the SPEF, r16's top showed the same figures as sign-off's flat check (469.3 to 748.4 ps at slow). The late end was the stitcher's gated registers, behind delay buffers that the tree builder had put ahead of their clock gates, and the leaves under the history SRAMs' clock buffers. The top's ECO stage now mends the tree on the finished layout before its repairs: a delay buffer goes where every sink below it is later than the median of the top's sinks by more than the buffer's own delay, and each SRAM's clock buffer is fed from a new buffer one level up, beside the driver of the net it used to hang on. The tree stage feeds SRAM buffers the same way from this change on.

Second ECO round at the top: the first round fed the SRAMs one level up, and on its extracted wires they arrived 30 to 70 ps before the registers' median at slow. The history SRAMs' address paths then missed by up to 181 ps while the paths they launch had up to 324 ps in hand. The second round delays an SRAM's clock with delay cells ahead of its clock buffer, by what its inputs need plus 20 ps, but never past the point where both sides have equal slack and never past the latest register. For example, history SRAM 1 (inputs -181.0 ps, outputs +292.0 ps, clock at 476.8 ps) is limited by the latest register at 584.5 ps and gets 107.7 ps. Its input hold at fast (78.7 ps before) pays for that, and hold repair restores what is needed. The round then repairs setup by sizing on the SPEF, gives each group of clock sinks that sits about 23 um from its leaf buffer (over 60 ps of slew at slow) its own copy of that buffer, and repairs hold and slew again.

Tree stage at the top (r20): the builder's delay buffers are taken out at the tree stage by the same rule, on placement estimates, and an SRAM more than 20 ps before the median gets delay buffers ahead of its feed. From one placement, read at global route before repair, this brought the skew at slow from 488.5 to 228.3 ps and setup from -404.5 to -234.7 ps. The flat limits need more. The lane's own spread is 70 ps at slow, between the sync window's entry gates (late) and the fetch slots' gates (early). The lanes' pins are reached at about 430 ps at slow through ten buffers, so insertion stays under 600 ps only if that comes down to about 350 ps or the lane's own tree gets shorter.

Placement and setup at the top's global route (r21): the placer does not know which of the two token read registers belongs beside the lane and which beside the stitcher. At r20's global route both stages of lane 0 sat within 10 um of each other beside the lane, and the 230 um to the stitcher's arrival logic fell into the next cycle, in the worst path. The placement stage now puts each lane-side register at its lane's read data pin and each stitcher-side register among the cells that it feeds, and holds them there through the timing-driven placement. Global-route parasitics read setup about 200 ps worse than the placement estimates that the tree stage repairs against, and repair_timing on them does not finish at the top. Cells on the failing paths now move to their SLVT twins at global route, which keeps every footprint and the route: from the anchored placement this took setup at slow from -210.2 ps to +0.1 ps before hold repair, with about 3,250 cells swapped. What is left is the tree's: at the end of the stage the worst path is a header path launched 133 ps after its capture (-36.2 ps), and after detailed route and the first ECO round setup misses by 1.5 ps on one endpoint, a header path launched about 110 ps after its capture, while hold misses by 17.6 ps at fast into the stitcher's output queue, whose gated registers arrive late (r21).

ECO stage and clock at the top (r21): with setup repaired at global route and two ECO rounds, the top's setup and hold pass in sign-off and flat over both netlists (+3.8 ps and +3.9 ps). What is left is the clock. The output queue's gated registers arrive about 100 ps after the other port registers at slow (port skew 100.6 ps against 62.5 ps) and are the latest sinks of the hierarchy (642.5 ps against 600 ps); their clock passes the tap balance's delay buffer and two of the tree builder's delay buffers before its gates, and each gate's second level takes 50 to 90 ps. The lanes' pins are reached at about 425 ps at slow, 55 ps a trunk stage, and the trunk runs on M4 and M5: the global router's clock layer range applies to every clock net that drives no register, and with M6 to M7 for all of them signal nets detoured (setup -1,220 ps at global route in a trial), although the insertion came down by 100 ps. Next: the trunk routed by script on M6 and M7 before global routing, its buffers in SLVT (44 ps earlier in the same trial), and the queue's gates fed one level up at the tree stage, as the SRAMs are. A third ECO round reroutes top wires that lie on a lane's own metal under the abstract's pin windows; the abstract itself should leave that metal out of its windows. The top's database now takes the lane's final view at its end (a rebuild from the DEF), and that view's obstructions, one box per layer round all of the lane's metal, reach 0.4 um further east than the early view that the top's grid was laid against, so the channel's M5 strap east of lane 2 overlaps them by 0.023 um (0.054 um from the actual metal). The next top pass should read the lane's final view from its floorplan on, or keep the lane's ECO out of its margin, and the rebuild should set the floorplan's core area again.

Port skew at the top (r22): the output queue's gates can be fed from the net of ``delaybuf_11_clk``, one level up, which takes their registers about 90 ps earlier, and a delay cell beside that driver then sets each gate within the window. In the flow's timing this brought the queue from 115.7 ps after the mean to within 46.1 ps at slow. The paths into the queue then lose that much setup, and the ECO's reroute of every net beside a new cell moved other paths' hold by 22 to 44 ps: a resolver path whose rerouted data came out 44 ps faster, and the header's launch clocks, 22 ps earlier after the fifth round's reroute, which by inference took their clock nets without the tree's non-default rules (no clock cell changed). The next attempt keeps clock nets out of that reroute and their rules on, or makes the move at the tree stage, where the repairs that follow see it. The lane's final view is read by the rebuild from the DEF, which now sets the floorplan's core area and cuts the top's supply shapes off the blocks' obstructions (one M5 strap and 21 M6 stubs east of lane 2). The grid script should leave that strap out in the first place.

Port skew at the top (r23): sign-off takes a register's arrival as the midpoint of its late and early arrival, and the mean over the top's 8,761 registers of ``clk``; the flow's rounds of r22 read the late arrival alone. Threshold swaps on the queue's clock could not bring it in at fast. The two leaves that feed the queue's gates (with four partial-word gates beside them) now take the net above ``delaybuf_11``, whose output net of ten leaves over about 100 um reached their inputs with 154 ps of slew; the move adds no cell, reroutes two nets and keeps every gate on those leaves together, so that the scan hops among the four queues keep their hold. In r23's sign-off run the port registers lie within 32.4 ps of the mean at slow (29.4 ps at fast), and the top passes. The setup that the queue loses comes back by threshold swaps on six paths from three registers, and two hold buffers mend the two scan hops that leave the moved registers for others. ECO rounds on the database rebuilt from the DEF must set the supply connection rules again and cannot reroute a net that has no route guides.

Flat clock skew at the top (r24): the lanes' latest sink sets the end of the flat spread (600.0 ps at slow), and the top's own sinks spread over more than 100 ps by themselves (476.2 to 580.6 ps), so the top's early sinks are made later rather than the lanes earlier. The last ECO step swaps LVT clock buffers of the top to their RVT twins, nearest to the earliest sink first, until no top sink lies more than 98 ps before the lanes' latest one at any corner; the trunk above the lanes is left alone, and a swap that costs setup, hold or clock slew goes back. The floors come from the flat check's own script run on the flow's netlists and SPEF. A swap keeps footprint and wires, so only the GDS changes. On r23's layout 80 buffers moved the top's earliest sink at slow from 476.2 to 502.2 ps (flat skew 97.7 ps), and setup rose from +3.8 to +9.0 ps, since the swaps delay the capture clock of the worst paths as well.

Power grid and IR drop
----------------------

Lanes route signals on M1 to M6 and have their power pins on M6. The top routes signals up to M7, and M8 and M9 carry only power. A bump array at 50 um pitch with alternating VDD and VSS bumps covers the whole die, lanes included, and feeds M9. Below it, M8, M7 straps (over the lanes too) and the lanes' M6 pins carry the current down.

The limit is 3% per rail at 1.25 times the peak-workload power. Static drop grows linearly with current, so that is 2.4% at the workload's own power, which is what sign-off computes. The top takes 2.0% and the lane 0.4%, since their drops add. SRAM power for the analysis is the stated figure for each macro as if it were accessed every cycle (256x256 6 mW, 256x128 3.5 mW, 256x64 2 mW, 128x64 1.5 mW). The peak-power testbench run keeps all lanes decoding literal-dense data while the stitcher copies at 8 bytes per cycle, and its activity drives the analysis.
