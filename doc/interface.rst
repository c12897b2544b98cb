Llobregat-INFL interface
========================

Llobregat-INFL decodes Deflate data one job at a time. Software describes a job through the register port and starts it, the compressed bytes arrive on the input stream, and the decoded bytes leave on the output stream. This page gives what is seen at the ports and in the registers, which is all that a testbench needs.

Ports
-----

All ports except the register port and the resets are synchronous to ``clk``. The register port is synchronous to ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (1.25 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``in_valid``
     - in
     - 1
     - Input word valid. A word that has not been taken may be withdrawn.
   * - ``in_ready``
     - out
     - 1
     - Input word taken when ``in_valid`` and ``in_ready`` are both high at a rising edge of ``clk``
   * - ``in_data``
     - in
     - 128
     - Input word, byte 0 in bits 7:0
   * - ``out_valid``
     - out
     - 1
     - Output word valid
   * - ``out_ready``
     - in
     - 1
     - Output word taken when ``out_valid`` and ``out_ready`` are both high
   * - ``out_data``
     - out
     - 64
     - Output bytes, first byte in bits 7:0, unused bytes zero
   * - ``out_keep``
     - out
     - 8
     - One bit for each byte of ``out_data`` that holds data, low bytes first
   * - ``out_last``
     - out
     - 1
     - Last word of a job
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register reset, active low, asynchronous at the pin
   * - ``reg_req``
     - in
     - 1
     - Register request
   * - ``reg_we``
     - in
     - 1
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Request done, high for one ``reg_clk`` cycle
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in function
   * - ``scan_in``
     - in
     - 21
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - Scan chain outputs

Clocks and resets
-----------------

Both clocks must run while either reset is low. Each reset pin is sampled by a two-stage synchronizer in its own clock domain, and the register reset also by one in the ``clk`` domain. Flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every job, BIST run and register in the ``clk`` domain, the tables-valid mark and the history count
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The register port's request and acknowledge on both sides of the crossing

A core reset alone ends any job or BIST run at once. The input and output streams stop, no ``out_last`` is sent, and every register reads as after power-up. A register access that is in flight waits and completes once the core has left reset, on the reset register values.

A core reset of the minimum length can begin and end before the register side sees it, so an access acknowledged within four ``reg_clk`` cycles after ``rst_n`` falls may have been applied and then cleared. Software repeats such an access.

A register reset alone leaves the core running, and a job in progress finishes normally. A register access in flight is dropped on both sides and gets no ``reg_ack``. Its write may or may not have been applied, so software repeats it. The register values in the core are kept.

Both resets together clear everything.

No port takes a transfer while the logic behind it is in reset. ``in_ready`` and ``out_valid`` are low from the third rising edge of ``clk`` after ``rst_n`` falls, and stay low after reset until a job needs them. ``reg_ack`` is low from the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, and from the fourth after ``rst_n`` falls (the core reset reaches the register side through a second synchronizer). It stays low until both resets have risen again, and a request raised meanwhile is served once both domains have left reset. An access raised in the first ``reg_clk`` cycle after both resets have risen is served, within the bound that Register port gives for it.

Register port
-------------

A request holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack`` is seen high, and drops ``reg_req`` in the cycle after that. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, with the read data in ``reg_rdata`` in that cycle. The request crosses to ``clk`` through a four-phase handshake. At the stated clock rates ``reg_ack`` rises at the latest on the fourth rising edge of ``reg_clk`` after the first one at which ``reg_req`` is high. A request raised in the cycle after the previous one dropped ``reg_req`` waits for that handshake to close, and one raised in the first two ``reg_clk`` cycles after a reset has risen waits for the reset synchronizers. For either, ``reg_ack`` rises at the latest on the fifth edge, or on the sixth for a request raised in the first ``reg_clk`` cycle after ``rst_n`` has risen.

Addresses that are not in the table read as zero, and writes to them are ignored. Bits not named read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Register
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x494E464C
   * - 0x004
     - ``CONTROL``
     - WO
     - bit 0 ``START``, bit 1 ``BIST_START``; reads as zero
   * - 0x008
     - ``JOB_LENGTH``
     - RW
     - bits 14:0, job length in bytes, 1 to 16,384
   * - 0x00C
     - ``JOB_CONFIG``
     - RW
     - bits 2:0 ``START_BIT``, bit 8 ``HEADER``, bit 9 ``NEW_STREAM``
   * - 0x010
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERROR``, bits 7:4 ``ERROR_CODE``, bit 8 ``TABLES_VALID``, bit 9 ``BIST_BUSY``, bit 10 ``BIST_DONE``, bit 11 ``BIST_FAIL``, bit 12 ``START_IGNORED``, bit 13 ``FINAL_BLOCK``
   * - 0x014
     - ``END_POSITION``
     - RO
     - bits 17:0, bit position where the next job starts
   * - 0x018
     - ``OUTPUT_BYTES``
     - RO
     - bits 31:0, bytes sent by the last job
   * - 0x01C
     - ``RESTARTS``
     - RO
     - bits 15:0, chunks restarted in the last job
   * - 0x020
     - ``JOB_CYCLES``
     - RO
     - bits 31:0, ``clk`` cycles of the last job, from the accepted ``START`` until ``BUSY`` falls
   * - 0x024
     - ``BIST_RESULT``
     - RO
     - bits 19:0, one fail flag for each macro
   * - 0x028
     - ``HISTORY_BYTES``
     - RO
     - bits 15:0, history bytes written since ``NEW_STREAM``, saturating at 32,768

All registers reset to zero. ``DONE``, ``ERROR``, ``ERROR_CODE`` and ``START_IGNORED`` hold until the next accepted ``START``, and ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT`` until the next accepted ``BIST_START``. ``END_POSITION``, ``OUTPUT_BYTES``, ``RESTARTS`` and ``JOB_CYCLES`` are written when a job is over and hold until the next one is over. ``FINAL_BLOCK`` is the ``BFINAL`` bit of the last block header decoded without error.

Bits of ``BIST_RESULT``: 0 to 3 are input banks 0 to 3, 4 to 7 are history SRAMs 0 to 3, and lane n has bit 8 + 3n for its literal/length table, 9 + 3n for its distance table and 10 + 3n for its token buffer.

Positions
---------

A bit position counts bits of the job's data from bit 0 of byte 0, in the order that Deflate reads them (the least significant bit of each byte first). Byte b of the job is byte b mod 16 of input word b / 16. A job of L bytes ends at position 8L, so positions need 18 bits.

Jobs
----

A job is started by a write of ``START`` while ``BUSY`` and ``BIST_BUSY`` are low. The job takes ``JOB_LENGTH`` and ``JOB_CONFIG`` as they are at that write, so later writes to them set up the next job.

1. ``BUSY`` rises and ``DONE``, ``ERROR`` and ``ERROR_CODE`` fall. The input stream then takes exactly ceil(``JOB_LENGTH`` / 16) words. Bytes of the last word beyond the length are ignored. ``in_ready`` is low at all other times.
2. With ``HEADER`` set, a block header is read from ``START_BIT``. A fixed-code block uses the fixed tables, and a dynamic block builds its tables from the header. Without ``HEADER``, the tables of the last header are used, and decoding starts at ``START_BIT``.
3. Decoded bytes leave on the output stream in order, eight to a word. Every word but the last has ``out_keep`` 0xFF. The last word has ``out_last`` high and holds the remaining 1 to 8 bytes, so a job of 16 bytes sends two words. A job that sends no bytes, an error job included, still sends one last word, with ``out_keep`` zero. A job that ends with ``BAD_LENGTH`` is the only one that sends no word at all.
4. The job ends at the first of these: the end-of-block symbol, the end of its data, or an error. It is over once its last word has been taken and all of its input words have been taken, whichever comes later. At most 22 ``clk`` cycles after that, ``BUSY`` falls, and ``DONE``, ``ERROR``, ``ERROR_CODE`` and the result registers are written.

Input words beyond the job's need are never taken: the source must send exactly ceil(``JOB_LENGTH`` / 16) words for each accepted ``START``, and none for a ``START`` that ends with ``BAD_LENGTH``. A job that ends early still takes and discards the rest of its words before it is over, after an error too, so the next job always starts on its own first word.

End of a job
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ending
     - ``ERROR_CODE``
     - ``END_POSITION``
     - Bytes sent
   * - End-of-block symbol
     - 0
     - just past the end-of-block code
     - all bytes of the block up to it
   * - End of data, no end-of-block
     - 0
     - just past the last whole symbol: a literal, a match with its distance code and every extra bit, or an end-of-block
     - all bytes of those symbols
   * - Error
     - 1 to 7
     - the job's start position (``START_BIT``)
     - all bytes of the symbols before the failing one

At the end of the data, a code of symbol 286, 287, 30 or 31 counts only when all its bits lie in the data, and a code that maps to no symbol counts once its first bit does.

A job that ends at the end of its data can be continued by a job without ``HEADER`` or ``NEW_STREAM`` whose bytes start at byte ``END_POSITION`` / 8 of the stream, with ``START_BIT`` set to ``END_POSITION`` mod 8.

Error codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``BAD_LENGTH``
     - ``JOB_LENGTH`` is 0 or over 16,384. The job ends at once: no word is taken and no word is sent.
   * - 2
     - ``NO_TABLES``
     - ``HEADER`` is clear and ``TABLES_VALID`` is low
   * - 3
     - ``BLOCK_TYPE``
     - The header gives a stored block (type 0) or the reserved type 3
   * - 4
     - ``BAD_HEADER``
     - HLIT over 286, HDIST over 30, a repeat before the first length or past the last symbol, no code for the end-of-block symbol, or a code that is over-subscribed or incomplete
   * - 5
     - ``HEADER_TRUNCATED``
     - The header reaches past the job's last bit
   * - 6
     - ``INVALID_CODE``
     - A committed code maps to no symbol, or to length symbol 286 or 287, distance symbol 30 or 31, or a distance in a block with no distance codes
   * - 7
     - ``DISTANCE``
     - A committed match reaches further back than the bytes written since ``NEW_STREAM``, or than 32,768

The header is checked in the order it is read, and the first field that is wrong or reaches past the job's last bit gives the code. HLIT, HDIST and HCLEN are read as one field, and so is a code-length symbol with its repeat bits. The code-length code is checked once its lengths have been read, and the literal/length and distance codes once all of their lengths have been read.

A header error (``BLOCK_TYPE``, ``BAD_HEADER`` or ``HEADER_TRUNCATED``) clears ``TABLES_VALID``. A job with ``NEW_STREAM`` clears the history count at its start, whatever its ending, except a job that ends with ``BAD_LENGTH``, which changes no state but the status registers (``TABLES_VALID``, ``FINAL_BLOCK`` and ``HISTORY_BYTES`` are kept, ``OUTPUT_BYTES`` is zero and ``END_POSITION`` is ``START_BIT``). ``TABLES_VALID`` otherwise changes only at the end of a header, and ``FINAL_BLOCK`` only at the end of a header without error. Like zlib, the header accepts a code with a single symbol of length 1 in either table, and a distance code with no symbols. Errors found while decoding a chunk from a guessed position count only if that chunk's tokens are committed.

State kept between jobs
~~~~~~~~~~~~~~~~~~~~~~~

``TABLES_VALID`` rises when a header has been decoded without error. The history keeps the last 32 KiB of output across jobs, and ``HISTORY_BYTES`` counts bytes written to it since the last job with ``NEW_STREAM``. A core reset or a BIST run clears both, so a copy after them is an error until new bytes are written, and a job without ``HEADER`` then ends with ``NO_TABLES``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``START`` while ``BUSY`` or ``BIST_BUSY``
     - Ignored; ``START_IGNORED`` rises and the running job or BIST is unaffected
   * - ``BIST_START`` while ``BUSY`` or ``BIST_BUSY``
     - Ignored; ``START_IGNORED`` rises
   * - ``START`` and ``BIST_START`` in one write
     - The job starts if it can, and ``BIST_START`` is ignored with ``START_IGNORED``
   * - Write of ``JOB_LENGTH`` or ``JOB_CONFIG`` during a job
     - Applied at once; used by the next ``START``
   * - Read of the result registers during a job
     - Gives the last finished job's values
   * - Register access during a core reset
     - Waits, then acts on the reset values
   * - Register access during a register reset
     - Not acknowledged; see Clocks and resets
   * - Input words before ``START`` or after the job's last word
     - Not taken; ``in_ready`` stays low
   * - ``out_ready`` held low
     - The output word and its fields stay stable; decoding stalls once internal buffers fill
   * - ``in_valid`` low in the middle of a job
     - Decoding of chunks whose words have arrived goes on, and the rest wait. How many decoded bytes leave meanwhile is free.

Built-in self-test
------------------

A write of ``BIST_START`` runs March C- on all 20 SRAMs at once. ``BIST_BUSY`` rises before the write's ``reg_ack`` and stays high for exactly 2,566 ``clk`` cycles. At the end ``BIST_DONE`` rises, ``BIST_RESULT`` holds one fail flag for each macro and ``BIST_FAIL`` is their OR. BIST leaves every SRAM cleared, so ``TABLES_VALID`` and ``HISTORY_BYTES`` are cleared when ``BIST_START`` is accepted.

Test mode
---------

In scan shift ``scan_en`` and ``test_mode`` are both 1. The 21 chains are ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 are in the lanes (four each, lane n on chains 4n to 4n + 3), chains 16 to 19 hold the rest of the ``clk`` domain and chain 20 the ``reg_clk`` domain. ``test_mode`` holds every SRAM's chip enable low outside BIST, so while it is 1 no SRAM is read or written and each keeps what it held; BIST drives the SRAMs itself and runs as usual. A header decoded from words that were read before ``test_mode`` rose still sets ``TABLES_VALID``, but the table words that it sends while ``test_mode`` is 1 are lost, so a later job without ``HEADER`` decodes with the tables stored before. In function both pins must be 0.

Throughput
----------

The job's data is cut into chunks of 128 bytes. The chunk that holds the first symbol starts there, every later chunk starts at its own first bit as a guess, and each lane's sync window holds 128 entries. ``RESTARTS`` counts the chunks whose guess was wrong, so its value depends on the data. The reference model (``model/speculative.py``) gives it for any job. A job that ends with ``DISTANCE`` may count fewer, down to the restarts before the failing match. Each of the four lanes decodes one symbol every two cycles in its own chunk and about one every three cycles in an overrun (listed as open in Llobregat-INFL, Closed and open), and the block sends at most 8 bytes a cycle. On back-to-back 16 KiB jobs of dynamic blocks of English-like text at compression ratios from 2.4:1 to 6:1, with at most one restart a job, the block sends at least 3.2 bytes per cycle, measured from the first input word to the last output word. Inside the block, a committed token reaches the stitcher's output register within 8 cycles when nothing stalls. It is not visible at the ports, since a word leaves only once it holds 8 bytes or is the last.
