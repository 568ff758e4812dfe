Plan
====

Newburgh-DCMP is a four-lane Brotli (RFC 7932) stream decompressor for a content-delivery accelerator, built in ASAP7 at 937.5 MHz. Each lane decodes one object with a window of at most 16 KiB. A shared header parser loads each lane's prefix tables, and the lanes share one dictionary port and one output stream. The design has two levels: the top ``dcmp_top``, and the lane partition ``dcmp_lane``, which is hardened once and placed four times as ``u_lane0`` to ``u_lane3``. The ports and registers are specified in the Interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Macros
   * - top
     - Ingress and staging rings
     - ``dcmp_ingress``, ``dcmp_stage_ring``, ``dcmp_ring_reader``
     - 4 x fakeram_256x128
   * - top
     - Header parser
     - ``dcmp_parser``
     -
   * - top
     - Dispatch and dictionary arbiter
     - ``dcmp_dispatch``, ``dcmp_dict_arbiter``
     -
   * - top
     - Lane port registers
     - ``dcmp_lane_ports``
     -
   * - top
     - Window store, four bays
     - ``dcmp_window_bay``, ``dcmp_secded_encode``, ``dcmp_secded_decode``
     - 8 x fakeram7_2048x39
   * - top
     - Output merge
     - ``dcmp_out_merge``, ``dcmp_out_packer``
     -
   * - top
     - Register block
     - ``dcmp_regs``
     -
   * - top
     - Reset synchronizers
     - ``dcmp_reset_sync``
     -
   * - lane
     - Bit reader
     - ``lane_bit_reader``
     -
   * - lane
     - Symbol decoder with block switching, context lookup and distance ring buffer
     - ``lane_decoder``, ``lane_block_switch``, ``lane_literal_context``, ``lane_distance_decode``
     - 7 x fakeram_256x64 in ``lane_table``
   * - lane
     - Command queue
     - ``lane_cmd_fifo``
     -
   * - lane
     - Copy engine with the 128-byte history
     - ``lane_copy_engine``, ``lane_copy_history``, ``lane_copy_window_buffer``
     -
   * - lane
     - Dictionary requests
     - ``lane_dict_port``
     -

Each macro stands behind a wrapper: ``dcmp_sram_256x128``, ``dcmp_sram_2048x39`` and ``lane_sram_256x64``. The kit's simulation models OR a write into the old word, so the bench uses models of its own with the same ports (``tb/macros``). A macro reads in the cycle after its address is latched (``rd_out`` changes on the rising edge), a write replaces the word, and a read of a word written on the same edge returns the old word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.066667 ns (937.5 MHz)
     - Every lane and all top logic but the register block
   * - ``lite_clk``
     - 2.133333 ns (468.75 MHz)
     - AXI4-Lite and the register block

``lite_clk`` comes from the chip synchronous to ``clk``, with each rising edge aligned with every second ``clk`` rising edge at the ports. Paths between the two are timed as synchronous paths, and the top balances the ``lite_clk`` tree to the ``clk`` tree at the registers that cross. Counters count in the ``clk`` domain and the register block reads them directly. A strobe from the register block (a counter clear, an ECC injection) flips a ``lite_clk`` toggle register, and the ``clk`` domain makes one pulse when its registered copy of the toggle differs, so no strobe is missed or acts twice.

Each of ``rst_n`` and ``lite_rst_n`` passes a two-stage synchronizer (``dcmp_sync_cell``) in its own domain and is then distributed as a registered synchronous reset, one register for each unit, because no ASAP7 scan flop has an asynchronous reset. The lanes get ``rst`` from a register at the top. Synchronous reset acts within four edges of the reset's fall. The minimum lengths of the Interface document (16 ``clk`` cycles for ``rst_n``, 8 ``lite_clk`` cycles for ``lite_rst_n``) cover the synchronizer, the distribution registers, the lane's port registers and at least four cycles of reset at every register, with margin. No memory is cleared: the staging rings and the window are read only where they have been written since the reset, and the tables only after the parser has written them.

The ready and valid outputs at the ports must not be gated by the raw ``rst_n`` or ``lite_rst_n``. Such a gate is an untimed path from an asynchronous input to an output, and it can drop a valid in the middle of a cycle. The ports are quiet from the fourth edge after the reset falls, as the Interface document states, and that edge comes from the synchronized reset. The distribution register is set in the cycle that ends at that edge, before the units' own registers clear, so each ready and valid output is also gated by its unit's reset register.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1.066667 ns, ``lite_clk`` 2.133333 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``lite_clk`` 10 ns
     - ``scan_en`` = 1

Scan is mux-D, with SDFH flip-flops swapped in after the floorplan and chains stitched by location after global placement. Each lane has four chains of 1,535 registers, cut by location, with both ends near the lane's south edge, where its scan pins are. The top has four chains of its own, three on ``clk`` and one on ``lite_clk``. Chains never mix clocks and never end on a synchronizer's first stage. The SDFH cell has only an inverted output, so every stage inverts the shift data, and a bit leaves a chain inverted once for each stage that it has passed.

Status and encodings
--------------------

The statuses are OK (0), FALLBACK (1), CORRUPT (2) and ECC_ERROR (3), as at ``m_axis_tuser``. Positions in a staging ring are bit addresses of 15 bits: the ring word in bits 14:7 and the bit in the word in bits 6:0. Stream bit k is bit k mod 128 of ring word k / 128, so the bytes of a beat follow each other from bit 0, and the bits of each byte from its least significant bit, as RFC 7932 reads them.

Lane interfaces
---------------

Every lane port is registered on both sides of the boundary, except ``win_``, whose top side is the SRAM's own input latch and whose return is captured only by the lane. A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst``
     - 1
     - in
     - Clock, and synchronous reset, active high, registered at the top
   * - ``stg_req_valid``
     - 1
     - out
     - Pulse: read of a staging word
   * - ``stg_req_addr``
     - 8
     - out
     - Ring word
   * - ``stg_rsp_valid``
     - 1
     - in
     - Pulse: the word is returned
   * - ``stg_rsp_data``
     - 128
     - in
     - The word
   * - ``stg_rsp_last``
     - 1
     - in
     - The word is its object's last beat
   * - ``tbl_valid``
     - 1
     - in
     - Pulse: one entry write, a fill or a single field
   * - ``tbl_sel``
     - 3
     - in
     - 0 to 3 home table of a literal code, 4 insert-and-copy, 5 distance, 6 context map, 7 lane registers
   * - ``tbl_addr``
     - 10
     - in
     - Entry: word in bits 9:2, field in bits 1:0
   * - ``tbl_data``
     - 16
     - in
     - Entry value, with the fill flag in bit 10
   * - ``mb_valid``
     - 1
     - in
     - Pulse: start of a job
   * - ``mb_kind``
     - 2
     - in
     - 0 compressed meta-block, 1 uncompressed meta-block, 2 end of object
   * - ``mb_status``
     - 2
     - in
     - With kind 2: the object's status
   * - ``mb_last``
     - 1
     - in
     - The meta-block is the object's last (ISLAST)
   * - ``mb_pos``
     - 15
     - in
     - Position of the meta-block's first data bit
   * - ``mb_mlen``
     - 25
     - in
     - MLEN, 1 to 16,777,216 bytes
   * - ``mb_done``
     - 1
     - out
     - Pulse: the job is finished
   * - ``mb_done_pos``
     - 15
     - out
     - Position of the first bit after the meta-block's data
   * - ``mb_done_status``
     - 2
     - out
     - OK, or the status with which the lane ended the object
   * - ``mb_done_end``
     - 1
     - out
     - The lane has ended the object
   * - ``dict_req_valid``
     - 1
     - out
     - Pulse: dictionary request
   * - ``dict_req_data``
     - 32
     - out
     - As ``dict_req_data`` at the top
   * - ``dict_rsp_valid``
     - 1
     - in
     - Pulse: response beat
   * - ``dict_rsp_data``, ``dict_rsp_count``, ``dict_rsp_last``
     - 64, 4, 1
     - in
     - As at the top
   * - ``win_rd_valid``
     - 1
     - out
     - Window read of one word pair
   * - ``win_rd_addr``
     - 11
     - out
     - Word pair, window position / 8
   * - ``win_rsp_valid``
     - 1
     - in
     - Read data valid
   * - ``win_rsp_data``
     - 64
     - in
     - Corrected bytes, position 8a in bits 7:0
   * - ``win_rsp_err``
     - 1
     - in
     - Uncorrectable error in either bank
   * - ``out_valid``
     - 1
     - out
     - Pulse: output transfer
   * - ``out_count``
     - 3
     - out
     - Bytes in the transfer, 0 to 4
   * - ``out_data``
     - 32
     - out
     - Bytes, the first in bits 7:0. Bytes at and above ``out_count`` are zero.
   * - ``out_end``
     - 1
     - out
     - The transfer ends the object. It carries 0 to 3 bytes.
   * - ``out_status``
     - 2
     - out
     - With ``out_end``: the object's status
   * - ``out_credit``
     - 1
     - in
     - Pulse: output merge has freed one transfer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - Scan

Staging reads
~~~~~~~~~~~~~

The lane has at most one staging read outstanding and reads words in ring order. The top answers when the word has been written, so a dry ring stalls the lane. A request for word w frees every word before w - 1 for new beats. The lane never asks for a word past the one marked last. When the lane sends ``mb_done``, the top drops any staging read of that lane that it has not answered, and the lane ignores staging responses until its next ``mb_valid``. ``stg_rsp_last`` marks the word that holds the object's beat with TLAST. A lane that needs bits past that word ends the object with CORRUPT.

Jobs
~~~~

The parser gives the lane one job at a time with ``mb_valid``, and the lane answers each with one ``mb_done``. The parser writes a lane's tables and registers only while that lane has no job.

- Kind 0: decode MLEN bytes of compressed data from ``mb_pos``, with the tables and registers as written. With ``mb_last``, the lane ends the object with OK once they are decoded.
- Kind 1: copy MLEN bytes from ``mb_pos``, which is byte-aligned, as literals.
- Kind 2: end the object with ``mb_status``. ``mb_done_pos`` then equals ``mb_pos``.

``mb_done_status`` is CORRUPT when the data breaks RFC 7932, and ECC_ERROR when the copy engine has met an uncorrectable window word in the object. With any status other than OK, ``mb_done_end`` is high. After ``mb_done_end`` the top discards the object's remaining input up to its beat with TLAST. The lane starts every object with an output position of 0, the distance ring buffer at 4, 11, 15, 16 (the last distance first, RFC 7932 section 4) and both context bytes at 0.

After an explicit distance the decoder may read the next insert-and-copy symbol, and any block switch ahead of it, before the copy has been checked. When the distance turns out to be a dictionary word that ends the meta-block, that symbol is discarded, a fault met while reading it is ignored, and ``mb_done_pos`` is the position right after the distance. A last meta-block whose final word ends at the last bit of the object therefore ends with OK, even though the discarded read ran past the word flagged last. A last compressed meta-block checks the fill bits from its last command's end, or from the position right after a final word, to the next byte boundary, and ends with CORRUPT when one is set (RFC 7932, section 9.3). Those bits lie in the reader's window already, so the check reads nothing more.

Table entries
~~~~~~~~~~~~~

A write to a pool word (``tbl_addr`` bit 9 set) sets one field of that word in table ``tbl_sel``. A write to first-level word w goes to the table of the group that holds word w of home table ``tbl_sel`` (Table format). A fill is a leaf of length L of 7 or less written with bit 10 set. It sets the field in every first-level word whose low L bits equal those of w, in every table of the group, with bit 10 cleared, and L = 0 fills all 128 words. Each table wrapper is a sequencer that reads a word it has to change, merges the field and writes the word back in the next cycle. A table is therefore busy for two cycles for each of its words that a write touches, and the tables of a group work in parallel.

.. list-table:: Words that one write touches in each table
   :header-rows: 1

   * - Write
     - Literal group (4 tables)
     - Command group (2 tables)
   * - Fill, L = 0
     - 32 in each
     - 64 in each
   * - Fill, L from 1 to 5
     - 2^(5 - L) in each
     - 2^(6 - L) in each
   * - Fill, L = 6
     - 1 in each of two tables
     - 1 in each
   * - Fill, L = 7, pointer, or a leaf written without the flag
     - 1 in one table
     - 1 in one table
   * - Pool entry
     - 1 in the home table
     - 1 in the home table

The parser sends a write only when every table that it touches has finished its previous write, and writes to different tables may follow each other in consecutive cycles. A write to table 6 sets one field by read-modify-write as before, and a write to table 7 sets a lane register at once. The parser sends ``mb_valid`` only after every table of the lane has finished its last write.

A table wrapper holds one write at a time. A write that reached a busy wrapper would be dropped or
merged with the one in progress, so the parser never sends one, and an assertion in the wrapper
(``write_spacing``) fails on any write that arrives while the wrapper is still busy. The parser keeps
one busy count for each table number, shared by the four lanes, loaded at each write with two cycles
for each word that the write touches. The counts run on through a requeue, an abort and the next
grant and are cleared only by reset, so a header restarted on the same lane, or a header of another
lane, never writes to a table before that table number has finished its last write on any lane. A
count shared by the lanes can hold a write to another lane for up to 127 cycles that it did not need
to wait, which costs less than four sets of counts.

The fill flag is bit 10 of the entry, which a stored entry never has. A leaf of 7 bits or less with
bit 10 set is therefore always a fill. A bench that wants a spoilt entry must set bit 10 in a pointer
(bit 15 set), which is written as it stands and read back as invalid.

Output credits
~~~~~~~~~~~~~~

The lane starts with 8 credits (``OUT_CREDITS``), spends one for each ``out_valid`` and gets one back with each ``out_credit``. It sends only with a credit in hand. Output merge holds 8 transfers for each lane and returns a credit when a transfer leaves that queue for the beat assembly, so a stall at ``m_axis_tready`` stops the lane within the round trip and loses nothing. A credit is back in the lane's counter six cycles after the transfer that spent it: the lane's output register, the top's port register and the queue on the way out, and the top's port register and the lane's input register on the way back. The packer takes a transfer in every cycle, also while its finished beat is shown, because the first word of the next beat waits in a spare register until that beat has left. Eight credits therefore let a lane send a transfer in every cycle when each of its beats is taken in the first cycle that it is shown, and each further cycle that a beat waits for the port holds the queue for a cycle. The two credits beyond the round trip cover two such cycles before the lane waits.

Window reads
~~~~~~~~~~~~

The bay alternates read and write cycles on its two macros. The lane sends at most one read in any two consecutive cycles. A read registered at ``win_rd_valid`` in cycle n is latched by both macros at the end of cycle n (read slot) or n + 1 (write slot). The bay corrects the word pair in the following cycle, and the lane's ``win_`` input register captures it at the end of cycle n + 1 or n + 2.

The bay writes every output byte of the lane to the window at the lane's output position, which it counts from 0 at each object's start. It writes only whole 8-byte word pairs. The copy engine keeps the last 128 output bytes in flops and serves every copy of distance 124 or less from them. It reads the window only for distances of 125 or more, and a read covers only bytes more than 64 positions behind the engine's output position, counted in bytes sent on ``out_``. The bay's write lag (8 bytes in the lane's and the top's output registers, up to 7 in the packer's open pair and at most two queued pairs of 16, 31 bytes in all) is therefore always behind the oldest byte that a read may cover, so a read never meets a byte still on its way to the window. A history of only 64 bytes would not do, because the word pair that holds the source of a copy at distance 65 to 71 also holds bytes that the read rule excludes. The four history entries ahead of the output are rewritten every cycle, which is why the reach is 124 and not 128.

The copy engine uses a returned word pair in the cycle that the lane's input register presents it, unless the pair is flagged uncorrectable. Counted from the engine's decision to read, the data is back in 3 or 4 cycles, within the limit of 6, and an assertion in the copy engine checks every read against 6 cycles.

The window latency check counts the cycles of every read in simulation, on the RTL over every bench run and on the final netlists of the lane and the top over ``directed`` and ``ecc``. The netlists keep only the lane's ports, so there a read is counted from ``win_rd_valid`` at the lane's output to ``win_rsp_valid`` at its input, and the two cycles of the lane's port registers are added. On the RTL, the count at the ports plus two must equal the engine's count for every read.

A context read is a window read of the lane for every rule above. The copy engine sends it only when its pair lies wholly more than 64 positions behind the output position, and it is followed by a free cycle like any other read. A context read that the rule does not yet allow waits beside the copy engine's own reads and never holds them back, so the output position keeps moving and the read goes out later, or the drain answers first. When the rule allows the read at the handover, it goes out in that cycle. Otherwise it goes out in the first free read slot after the rule allows it, ahead of the copy engine's next own read. The copy engine drops a context read that it has not sent when a newer one is handed over, when the object's End is taken, and on an abort. The End waits for every context read already sent, and no context read is sent after the End has been taken.

Each read in flight is marked as a copy read or a context read, and a context read also as current or stale. A newer handover makes every context read in flight stale. Copy reads alone enter the copy's stream buffer. A stale context pair, or one flagged uncorrectable, delivers no bytes, and an uncorrectable context pair ends the object with ECC_ERROR as any window read does. A lane can therefore read one pair twice, once for the context and once for the copy.

The read was measured on the layouts of run release-2 (``make checks-final``, run checks-4). Flat timing of both levels with their extracted parasitics times each of the read's five register-to-register stages at SS: the engine's decision to the lane's ``win_rd_`` registers (1), those registers to the macros or the bay's held address (2), the held address to the macros in a write slot (3), the macros through the SEC-DED corrector to the lane's ``win_rsp_`` registers (4), and those registers to the copy engine (5). The decision is used 4 or 5 clock edges later in every lane.

.. list-table:: Window read as built, setup slack of each stage at SS (ps), run checks-4
   :header-rows: 1

   * - Lane
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Stage 5
     - Edges
     - Cycles in simulation
   * - ``u_lane0``
     - 127.2
     - 387.0
     - 405.2
     - 149.6
     - 185.0
     - 4 to 5
     - 3 to 4 (28,191 reads on the RTL); 3 to 4 (2,666 reads on the netlists)
   * - ``u_lane1``
     - 127.2
     - 335.6
     - 457.3
     - 186.4
     - 185.0
     - 4 to 5
     - 3 to 4 (27,573 reads on the RTL); 3 to 4 (2,768 reads on the netlists)
   * - ``u_lane2``
     - 127.2
     - 354.4
     - 385.3
     - 168.0
     - 185.0
     - 4 to 5
     - 3 to 4 (34,701 reads on the RTL); 3 to 4 (3,539 reads on the netlists)
   * - ``u_lane3``
     - 127.2
     - 257.9
     - 355.6
     - 192.7
     - 185.0
     - 4 to 5
     - 3 to 4 (30,477 reads on the RTL); 3 to 4 (2,513 reads on the netlists)

Lane registers
~~~~~~~~~~~~~~

``tbl_sel`` 7 addresses the registers below. Each holds the low bits of ``tbl_data``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
   * - 0x000
     - NPOSTFIX
     - 2
   * - 0x001
     - NDIRECT, 0 to 120
     - 7
   * - 0x002
     - NBLTYPESL, 1 to 32
     - 6
   * - 0x003
     - NBLTYPESI, 1 to 4
     - 3
   * - 0x004
     - NBLTYPESD, 1 to 32
     - 6
   * - 0x005, 0x006
     - First block count of literals, bits 15:0 and 24:16
     - 16, 9
   * - 0x007, 0x008
     - First block count of insert-and-copy commands
     - 16, 9
   * - 0x009, 0x00A
     - First block count of distances
     - 16, 9
   * - 0x00B
     - WBITS, 10 to 14
     - 4
   * - 0x010 + k
     - Context modes of literal block types 8k to 8k + 7, two bits each from bit 0
     - 16
   * - 0x040 + 0x40b + (L - 1)
     - Block-switch code b: number of codes of length L (1 to 15)
     - 6
   * - 0x050 + 0x40b + i
     - Block-switch code b: symbol i in canonical order (i from 0 to 33)
     - 6

The block-switch codes are numbered b = 2c + k, with category c (0 literals, 1 insert-and-copy, 2 distances) and k 0 for the block type code and 1 for the block count code. A code with a single symbol has every length count 0, its symbol at i = 0, and takes no bits. A category with one block type has no block-switch codes, and its first block count is written as 16,777,216. The parser writes all 15 length counts of a block-switch code every time. The lane decodes these codes one bit a cycle, since block switches are rare.

Lane pipeline
-------------

The decoder (``lane_decoder``, with the bit reader and the seven table wrappers) turns the stream into commands. The command queue (``lane_cmd_fifo``, 8 entries of 44 bits) carries them to the copy engine, which writes the object's bytes to ``out_``. Every unit output that leaves the lane passes the lane's output registers, and every input passes its input registers. The table loop, from a table read to the next table address, closes in one cycle, at about 960 ps by the synthesis estimate (about 105 ps of slack).

.. list-table:: Commands
   :header-rows: 1

   * - Bits 43:42
     - Command
     - Bits 41:0
   * - 0
     - Literals
     - Count (1 to 4) in bits 34:32, bytes in bits 31:0, the first in bits 7:0
   * - 1
     - Copy
     - Length (4 to 16,779,333) in bits 38:14, distance (1 to 16,368) in bits 13:0
   * - 2
     - Dictionary
     - Byte count of the response held by the dictionary port (0 to 48) in bits 5:0
   * - 3
     - End
     - Status in bits 1:0

Bits that a command does not use are 0. A copy never reaches past the bytes already produced, since its distance is at most the output position (RFC 7932, section 9.2), but it may overlap the bytes that it produces itself.

The decoder tracks the two last output bytes for the literal context. After a copy or a dictionary word the bytes are unknown, and a literal whose block type has unequal context-map entries waits until one of the sources below delivers them. With equal entries the context does not matter, and decoding goes on. The insert-and-copy symbol that follows a copy is decoded during the wait.

.. list-table:: Sources of the context bytes
   :header-rows: 1

   * - Source
     - Used after
     - Delivered
   * - Context read
     - A copy of distance 125 or more that does not overlap its own output (distance at least the length)
     - With the window pair, in the cycle that the lane's input register presents it
   * - Transform
     - A dictionary word whose suffix has two bytes or more
     - In the cycle that the request is sent
   * - Dictionary response
     - Any other dictionary word of two bytes or more
     - With ``drsp_done`` (``drsp_tail``, the last byte in bits 7:0)
   * - Drain
     - Every copy and word
     - When the copy engine reports ``drained`` (the queue empty and every command finished), from ``last_bytes``

For a context read the decoder computes the position of the copy's last byte as pos + len - 1 - dist, with pos the copy's first position. The byte before it lies at the position before, because the source of a non-overlapping copy lies wholly before the copy. The decoder keeps the object's output position modulo 2^28 for this, counted as the copy engine counts it, and hands the position over in the cycle in which it accepts the copy. It does so only when the copy engine has finished every End that the decoder has queued, so that both count positions in the same object, and only when the current literal block type has unequal entries. The copy engine compares the position with its output position as a signed count of word pairs modulo 2^25, which is exact while less than 128 MiB of output lies between the decoder and the copy engine's output.

Whichever source delivers first is used. An answer belongs to the last copy or word before it, and is used only while no literal has come after that copy or word. A literal, a new copy or word, the start of an uncompressed meta-block and the End of the object each drop the answer that the decoder awaits. The answer survives ``mb_done`` between two compressed meta-blocks of one object, because the context runs on across them. When one literal under equal entries follows the copy or word, the next literal's context is that literal and the word's last byte, which no early source gives, and the decoder waits for the drain. The decoder reads ``drained`` only when it has no command pending and pushed none in the previous cycle, because the flag does not yet reflect a command written in that cycle.

On a dictionary reference the decoder takes the word's length from the transform (prefix length, bytes omitted and suffix length, RFC 7932 section 8, in a table of 121 entries) and checks it against the meta-block's remaining length. A word that runs past MLEN ends the object with CORRUPT and sends no request. Otherwise, once ``dreq_busy`` is low and the command port is free, the decoder sends the request (``dreq_valid``, ``dreq_data`` as at the top) and queues the dictionary command with that byte count in the same cycle, without waiting for the response. The count gives the output position and the meta-block's remaining length. The decoder also hands the count to the dictionary port with the request (``dreq_size``), and the port takes ``drsp_tail`` from the word's last two bytes, found in the response by that count, so the extra bytes of a longer response never reach the literal context.

The dictionary port holds one response in a buffer of six words of 8 bytes. ``dreq_busy`` rises when the port accepts a request and falls only when the copy engine frees the buffer with ``dbuf_release``, so a second word waits until the first has been written out, and no response overwrites one still unused. The copy engine starts a dictionary command only once the port holds the whole response (``dbuf_ready``), reads it through ``dbuf_index`` and ``dbuf_data`` (in the same cycle), and frees the buffer when it has written the word. A dictionary command that the copy engine drops after an abort also waits for ``dbuf_ready`` before it frees the buffer, because the unit answers every accepted request.

When the copy engine receives an uncorrectable window word, from a copy read or a context read, it sends no further byte of the object, raises ``ecc_abort``, drops any context read that it has not yet sent, and replaces the status of the object's End with ECC_ERROR. The decoder takes the abort as its own only while every End that it has queued has been sent (``ends_pending`` of 0), because the abort stays up until the aborted object's End is sent, and any End still pending is that object's or a later one's. It then stops, answers its job with ECC_ERROR and ``mb_done_end``, and queues the End. The copy engine sends the End only once every window read that it has sent for the object has returned, and ``ecc_abort`` falls in the cycle after the End is sent, so no late read of the object can reach the next one.

Top datapath
------------

Ingress and staging rings
~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress holds two beats, so that ``s_axis_tready`` comes from a register. The beat at its head is written to the ring of its TID with every byte whose TKEEP bit is low set to zero. A beat for a full ring waits at the head until the ring has room.

Each ring macro serves one access a cycle. Reads go first, but a write that has been refused once is served in the next cycle.

Dispatch
~~~~~~~~

Dispatch grants the parser to one lane at a time, round robin among the lanes that need a header and whose ring is full or holds a word flagged last, together with the lanes that must end a corrupt object. Only when there is no such lane does it grant, round robin, any lane that needs a header and holds at least one ring word. A lane whose header was requeued can be granted again only after its ring has received a word since the grant that ended in the requeue. The parser can find the ring dry long before it ends the header, so a word that arrives in between must count.

Dispatch also sends the lanes' dictionary requests to the port. Each response beat is registered once at the port, and that register is the top-side input register of every lane's ``dict_rsp_`` port, with the valid bit set only for the lane whose request is answered.

Header parser
~~~~~~~~~~~~~

The parser reads the stream header and each meta-block header of the granted lane from its ring, starting at ``grant_pos``, writes the lane's tables and registers, and then starts the job. It reads ``CODE_LENGTHS_PER_CYCLE`` code lengths a cycle (2). The parser reads each complex code's lengths twice. The first pass counts them, the builder sets up the code from the counts while the bit window goes back, and the second pass hands the lengths to the builder through a queue of four rows. The builder sends one fill for each symbol of 7 bits or less, one write for each pointer and one for each pool entry, and keeps a busy count for each table number, shared by the lanes (Table entries). The first pass of the next code may overlap the builder's last table writes.

- The data runs out at the end of the word flagged last, not at its last byte with TKEEP high. The parser reads the bytes after the last byte with TKEEP high as zeros, as the lane does.
- A compressed meta-block whose data would start at the end of the word flagged last has no data bits, and a job there would read past the object's last word. When the meta-block is not the last (ISLAST clear), the stream is cut, and the parser ends the object with CORRUPT. A last meta-block can legally need no data bits, for example when every code has a single symbol and no command has extra bits. The parser cannot tell that from a cut, so it ends the object with FALLBACK and the host decodes it.
- When the ring runs dry in mid-header, the parser requeues the lane and later restarts the header from its first bit.
- The IMTF bit of a context map follows the map's values. The parser writes the map with the inverse move-to-front transform applied, since the stock encoder sets the bit, and when the bit is 0 it reads and writes the map a second time from its first symbol, without the transform. These reads go back to earlier words of the same header, all at or after the word of ``grant_pos``, which the ring still holds.
- A FALLBACK for a pool overflow in one code wins over a CORRUPT or a requeue met in the next code.
- An object whose last meta-block is empty (ISLASTEMPTY) or a metadata block is ended by a kind 2 job with status OK, whose ``mb_pos`` is the bit after that meta-block's header. Any other kind 2 job has the position where parsing stopped as its ``mb_pos``, or ``grant_pos`` for a lane granted to end a corrupt object.
- Metadata bytes are skipped by dispatch, and the parser does not check that they are present.

Header parse time
~~~~~~~~~~~~~~~~~

The parser's time for one header is set by the accepted bounds rather than by the header's length. Every costly part of a header is limited in number, and its cheapest coding takes one bit or none, so a header at all the limits fits in about 700 bytes, far inside the ring. The table gives each part at its limit, with the cycles that the RTL spends on it.

.. list-table:: Longest parse of one header
   :header-rows: 1

   * - Part
     - Largest count
     - Cycles each
     - Cycles
   * - Context map entries, read twice when IMTF is clear
     - 2 x (2,048 + 128)
     - 4
     - 17,408
   * - First-level table writes of a prefix code
     - 24 codes
     - 256
     - 6,144
   * - Pool entries
     - 6 x 512
     - 2
     - 6,144
   * - Set-up and row scan of a prefix code
     - 24 codes
     - 250
     - 6,000
   * - Code lengths, two passes at two a cycle
     - 2 x 8,992
     - 0.5
     - 8,992
   * - Block-switch and context-map codes
     - 8 codes
     - 150
     - 1,200
   * - Fields, code length codes, seeks and hand-offs
     - 
     - 
     - 2,000
   * - Table busy counts left by another lane's last write
     - 
     - 
     - 127
   * - Total
     - 
     - 
     - 48,015

A context map entry sent as a single value takes 4 cycles: ``S_MAP_DECODE`` waits one cycle for the map unit's held push and one for its write of the value, decodes in the third, and ``S_MAP_SYMBOL`` takes the symbol in the fourth. The length of the entry's code does not change this, and a run of zeros costs less for each entry. A prefix code's 128 first-level words are written one a write at 2 cycles, or by fills, which keep each table of the group busy for 64 cycles (literal group) or 128 (command group) in all. Each pool entry keeps its home table busy for 2 cycles, and a table holds at most 512. A code has at most 256 lengths for each of 16 literal codes, 704 for each of 4 insert-and-copy codes and 520 for each of 4 distance codes (NDIRECT 120 and NPOSTFIX 3). The lengths are counted in full for both passes, although the builder's writes hide most of the second. The set-up and the other parts are taken from the parser's states in a simulation of ``heavy_header``, which measured 34 to 189 cycles for a code's set-up and row scan beyond its writes, the most for a code of 704 lengths, and 1,272 cycles for the fields and hand-offs.

``heavy_header`` keeps every limit of the table but the code lengths (6,043 of 8,992) and NDIRECT, in 674 bytes. Alone on a lane, its first output byte comes 33,528 cycles after its last beat, 70% of the bound. ``header_256``, whose 32,768 bits go mostly to a map read once, takes about 15,000.

A header that its ring cannot complete is requeued, and when another lane's full ring holds up the input, dispatch grants that lane next. Two parses can therefore pass without a stream transfer. The bench fails a run after 105,600 cycles without one: two parses of 48,000 cycles, the bound rounded up, and a fifth of one as margin.

Window store
~~~~~~~~~~~~

Each bay holds two 2048 x 39 macros with one address. Word pair a holds window bytes 8a to 8a + 3 in the even bank and 8a + 4 to 8a + 7 in the odd bank, the lowest byte in bits 7:0. Bits 31:0 of a macro word are data, and bit 32 + k is check bit k of a Hsiao (39,32) code. Every data bit is under exactly three check bits.

.. list-table:: SEC-DED check bits
   :header-rows: 1

   * - Check bit
     - XOR of data bits
   * - 0
     - 0 to 12
   * - 1
     - 0, 1, 2, 13 to 22
   * - 2
     - 3, 4, 5, 6, 13, 14, 15, 16, 23 to 28
   * - 3
     - 3, 7, 8, 9, 13, 17, 18, 19, 23, 24, 25, 29, 30, 31
   * - 4
     - 0, 4, 7, 10, 11, 14, 17, 20, 21, 23, 26, 27, 29, 30
   * - 5
     - 1, 5, 8, 10, 12, 15, 18, 20, 22, 24, 26, 28, 29, 31
   * - 6
     - 2, 6, 9, 11, 12, 16, 19, 21, 22, 25, 27, 28, 30, 31

The corrector flips the data bit whose column equals the syndrome and counts a syndrome with one bit set as a corrected check bit. Any other nonzero syndrome is uncorrectable.

Output merge
~~~~~~~~~~~~

Each lane has a transfer queue of 8 entries and a beat assembly. The port shows the finished beat of one lane straight from its packer, and the choice of lane changes only when that beat is accepted or there is none, round robin over the lanes whose beat is finished or finishes in that cycle, so a beat is shown from the cycle after its last transfer.

Rate
----

Each lane retires at most one prefix symbol a cycle and sustains one literal a cycle while the command queue has room. The costs below are measured in the lane's unit bench, which runs the lane with a scripted header load (run ctx-lane-2), and they are the ones the bench checks against.

.. list-table:: Decoder cycles
   :header-rows: 1

   * - Item
     - Cycles
   * - Literal
     - 1, or 2 with a code longer than 7 bits
   * - Insert-and-copy symbol with both extra-bit fields
     - 1, or 2 with a long code
   * - Explicit distance with its extra bits
     - 1 more, or 2 with a long code
   * - Implicit distance after an insert length of 0
     - 1 idle cycle

.. list-table:: Decoder cycles beyond the symbol, workload2 (workload3)
   :header-rows: 1

   * - Item
     - Events
     - Cycles
     - Mean
   * - Context wait answered by a context read
     - 4,199 (4,081)
     - 16,454 (15,602)
     - 3.9
   * - Context wait answered by the dictionary response
     - 204 (196)
     - 5,490 (5,120)
     - 26.9 (26.1)
   * - Context wait answered by the drain
     - 245 (295)
     - 3,155 (3,974)
     - 12.9 (13.5)
   * - Context wait answered by the transform
     - 99 (71)
     - 451 (284)
     - 4.6 (4.0)
   * - Dictionary reference, from the decoder's check to the request
     - 552 (530)
     - 2,230 (1,912)
     - 4.0 (3.6)
   * - Block switch, with the reload of the context-map entries
     - 35 (51)
     - 311 (455)
     - 8.9
   * - Event register busy behind a full command queue
     -
     - 953 (819)
     -

A context read costs one cycle for the handover, the window round trip of 3 or 4 cycles, and one cycle for the literal tree register, less the cycles of the insert-and-copy symbol decoded meanwhile. The measured waits are 2 cycles (442), 3 (1,373), 4 (1,242), 5 (638), 6 (326), 7 (120), 8 to 10 (57) and 17 (1) in workload2. The longer ones are reads of two pairs (the last byte first in its pair) and reads that the read rule held back. 7,443 context reads were handed over in workload2, 5,151 of them sent in the cycle of the handover. A dictionary answer costs the unit's 16 cycles of the Interface, the lane and top port registers on both ways, and the request's own two cycles. A dictionary reference waits longer than one cycle only when the previous word has not yet been written out.

.. list-table:: Copy engine drain, from the queue write to ``drained``, in cycles
   :header-rows: 1

   * - Command
     - 4 bytes
     - 8 bytes
     - 16 bytes
   * - Literals
     - 2
     -
     -
   * - Copy from the history
     - 2
     - 3
     - 5
   * - Copy from the window
     - 6
     - 6 or 7
     - 9

A drained wait also covers the literals and copies queued ahead of the copy, so it is longer than this table alone gives. On long copies the copy engine moves 4.0 bytes a cycle, from the history and from the window alike, start-up included. A lane is idle while the parser reads its header. The cycles that a lane needs for an object follow from the model's counts (``python3 -m model.report``), the parser's header cycles and the table above as

   cycles = symbols + second-level lookups + context waits + dictionary references + block switches + queue stalls + header cycles

.. list-table:: Cycles of the quality-11 lanes (run ctx-lane-2)
   :header-rows: 1

   * - Object
     - Symbols and second-level
     - Context waits
     - Dictionary
     - Switches
     - Queue stalls
     - Decoding (measured)
     - Header cycles
   * - workload2
     - 52,259
     - 24,394
     - 2,103
     - 311
     - 953
     - 80,121
     - 11,577 (parser as committed)
   * - workload3
     - 52,209
     - 24,158
     - 1,789
     - 455
     - 819
     - 79,558
     - 12,380 (parser as committed)

The wait columns count the cycles in which no symbol retired, by cause, so they are a little below the sums of the events above, whose waits partly overlap the insert-and-copy symbol. The bench sends the beats of the four objects interleaved one by one, and a full ring holds ``s_axis_tready`` low for every TID, so every lane takes in compressed bytes at the rate of the lane that needs the most cycles for each input byte, and the slowest object sets the total. With the parser as committed the integrated workload run gives 4.40 bytes a cycle (run ctx-top-2, against 3.1954 in run ctx-top-base with the same testbench), and 3.81 over the whole run. With the faster table load as well, it gives 4.64, and 4.18 over the whole run (run ctx-top-3).

Six bytes a cycle need a quality-11 lane to finish its object, header included, in about 62,300 cycles. Its symbols alone take 52,300, so every wait and header cycle together must stay under about 10,000, while the context reads alone take about 16,000. The workload target is therefore not met. The context reads set the gap. Each needs a window round trip, and about 4,200 of them fall in each quality-11 object, so no read through the window closes it. The dictionary answers (about 5,500 cycles), the drained waits (about 3,000 to 4,000) and the header cycles add to it.

The workload is four objects of 96 KiB (98,304 bytes) of text from the project's generator, compressed by the stock encoder with lgwin 14, workload0 and workload1 at quality 5 and workload2 and workload3 at quality 11. Each has two meta-blocks, the first of 64 KiB. The text needs a long tail of rare words, without which the encoder at lgwin 14 does not split the object after 64 KiB. Every object fits the accepted bounds. The largest values are NTREESL 13, NBLTYPESL 2 and NBLTYPESD 3, the longest codes have 11 bits (literals), 13 (insert-and-copy) and 13 (distances), and no table uses more than 218 of its 512 pool entries.

.. list-table:: Model counts of the workload objects
   :header-rows: 1

   * - Object
     - Compressed bytes
     - Symbols
     - Second-level
     - Context waits
     - Dictionary
     - Switches
     - Header cycles
   * - workload0
     - 43,625
     - 48,058
     - 3,362
     - 0
     - 0
     - 1
     - 3,901
   * - workload1
     - 43,996
     - 48,090
     - 3,291
     - 0
     - 257
     - 2
     - 4,189
   * - workload2
     - 40,172
     - 49,765
     - 2,494
     - 4,802
     - 552
     - 35
     - 11,577
   * - workload3
     - 39,720
     - 49,452
     - 2,757
     - 4,705
     - 530
     - 51
     - 12,380

The parser's unit bench measures the header cycles below at two code lengths a cycle (runs
perf_base and main_perf). A fill keeps the tables of its group busy for two cycles for each word it
touches, and each pool entry takes two cycles in its home table, so a literal code costs at least 64
cycles and an insert-and-copy or distance code 128, plus two for each of its pool entries.

.. list-table:: Header cycles per meta-block, two code lengths a cycle
   :header-rows: 1

   * - Object
     - Frozen RTL
     - Fills and spread tables
   * - workload0
     - 2,190 + 1,484
     - 1,822 + 1,191
   * - workload1
     - 2,398 + 1,516
     - 1,888 + 1,226
   * - workload2
     - 5,923 + 4,880
     - 3,570 + 2,990
   * - workload3
     - 6,587 + 5,068
     - 4,087 + 2,949
   * - Total
     - 30,046
     - 19,723

.. list-table:: Writes on ``tbl_`` in the first header of each quality-11 object
   :header-rows: 1

   * - Object
     - Frozen RTL
     - Fills and spread tables
   * - workload2
     - 2,473 writes in 5,923 cycles (2,048 first-level, 300 pool, 34 context map, 91 registers)
     - 945 writes in 3,570 cycles (520 first-level, 300 pool, 34 context map, 91 registers)
   * - workload3
     - 2,764 writes in 6,587 cycles
     - 1,123 writes in 4,087 cycles (663 first-level, 336 pool)

The quality-11 objects fall from 10,803 and 11,655 to 6,560 and 7,036 header cycles, above the 5,000
that the target asked for. About 760 cycles of each first header go to the block-switch codes and
the context maps before the first prefix code, and the pool entries (300 in workload2's first header)
take 600 cycles of their home tables. With each write at one a cycle and no table limit, the same
parser measured 3,208 + 2,709 and 3,620 + 2,641 (run v2, a bound, not a design), so the rest is the
parser's own parsing of the code lengths and rows. The model's header work (``python3 -m model.report``,
code lengths plus the home tables' busy cycles) gives 3,385 + 2,926 and 3,609 + 2,780 for the two
objects.

The top bench's workload run measures 3.2027 bytes a cycle with the changed table load (run
new_workload, and so-bench2 gives the same figure) against 3.1954 for the frozen RTL in the same
bench build and seed (run base_workload), and 2.9822 against 2.8444 over the whole run. The measured
window starts once all four TIDs have output, so it leaves out the first headers, and the second
headers fall where the slowest lane's decode sets the pace, which is why the figure moves by 0.2%.

Third design
~~~~~~~~~~~~

The third design shortens the context waits in the decoder itself, and it has been evaluated in the reference model only. No RTL has been written for it. It has two parts, which can be used alone or together:

- A shadow of the last W output bytes in the decoder, with a valid bit for each byte. Decoded literals, transform suffixes and the two bytes of every answered wait are written to it, and so is every copy of distance W or less, whose bytes are valid where their source bytes are. A wait whose two context bytes are both valid is answered from the shadow in 1 cycle, or in 2 cycles when W is 1,024, because a shadow of that size must be a macro.
- A literal tree guess. The literal after a copy or dictionary word is decoded at once with a guessed tree. When the second literal's tree depends on the copy's last byte, it is guessed too. The guess is either the tree of the last literal, or the tree seen most often so far at that place (first or second literal) in that literal block type, kept as one count for each tree. When the context bytes arrive and a guess was wrong, the literal is decoded again, and the wait costs the present one plus a cycle.

Every cycle of a context wait goes to learning two bytes that the round trip, which the architecture fixes, delivers late. The decoder can only learn them sooner, from bytes it already holds, or decode without them and check afterwards. The shadow does the first and the guess the second, so together they cover what the decoder can do about the wait.

The estimate comes from ``python3 -m model.design3``, which runs in under 10 seconds. It traces workload2 and workload3 through the reference model, finds every context wait, gives it its present source by the rules of the Lane pipeline section, and charges it the mean wait that run ctx-lane-2 measured for that source in workload2. All wait cycles are then scaled by 0.946, so that workload2's total equals the measured 24,394. The decoder's other cycles (dictionary references, block switches and queue stalls) are taken as measured, and the header cycles are those of the faster table load. The workload rate is taken as inversely proportional to the cycles per compressed byte of the slowest lane, with run ctx-top-3 as the anchor.

.. list-table:: Calibration of the estimate
   :header-rows: 1

   * - Figure
     - Model
     - Measured
   * - Decoding cycles of workload2
     - 80,020
     - 80,121 (ctx-lane-2)
   * - Decoding cycles of workload3
     - 79,543
     - 79,558 (ctx-lane-2)
   * - Bytes a cycle with the frozen parser
     - 4.40
     - 4.40 (ctx-top-2)
   * - Bytes a cycle of the frozen RTL
     - 3.15
     - 3.20 (ctx-top-base)

The trace finds 4,802 and 4,705 waits, as the model's counts do, and gives 4,220 of workload2's to context reads against the 4,199 that were measured. By this calibration, 6 bytes a cycle need workload3 to finish in 66,900 cycles with its header, somewhat more than the 62,300 given above. The conclusion is the same with either figure.

.. list-table:: Third design in the model (``python3 -m model.design3``)
   :header-rows: 1

   * - Design
     - Waits answered early
     - Wait cycles removed
     - workload2 cycles
     - workload3 cycles
     - Bytes a cycle
   * - Present
     - 0
     - 0
     - 86,580
     - 86,579
     - 4.64
   * - Shadow of 128 bytes
     - 5.1%
     - 7.0%
     - 84,961
     - 84,803
     - 4.73
   * - Shadow of 256 bytes
     - 6.8%
     - 8.0%
     - 84,752
     - 84,536
     - 4.75
   * - Shadow of 1,024 bytes
     - 13.5%
     - 9.2%
     - 84,426
     - 84,265
     - 4.76
   * - Guess, tree of the last literal
     - 9.7%
     - -7.6%
     - 88,837
     - 88,022
     - 4.56
   * - Guess, most frequent tree
     - 47.2%
     - 41.3%
     - 74,529
     - 78,539
     - 5.11
   * - Shadow of 256 bytes and the most frequent tree
     - 50.0%
     - 44.4%
     - 73,924
     - 77,648
     - 5.17
   * - No context waits at all
     - 100%
     - 100%
     - 62,186
     - 62,308
     - 6.44

The cycles include the header. The best combination, a shadow of 256 bytes with the most frequent tree, reaches 5.17 bytes a cycle, and the third design therefore misses 6 as well. The shadow helps little because two thirds of a quality-11 object come from copies and dictionary words, and about 72% of the copies ahead of a wait reach more than 1,024 bytes back, so the bytes near the output are rarely valid. The guess is right for only about half of the waits, because the literal after a copy is spread over many trees, and the second literal needs a guess in about two thirds of them. Even with no context wait at all, workload3 would take 62,308 cycles, which leaves about 4,600 cycles for its waits. That is 19% of the present wait cycles, whereas the best combination keeps 56%.

The estimate takes the queue stalls as measured, although a faster decoder may meet more of them. The copy engine needs about 30,000 cycles for each quality-11 object, so it is unlikely to set the pace. A shadow of 256 bytes adds about 2,300 registers to the lane. The guess needs a count for each tree, place and literal block type, which is 52 counts for the workload but 1,024 at the accepted bounds, and a comparison across up to 16 trees.

Table format and accepted streams
---------------------------------

Each of the tables 0 to 5 is one 256 x 64 macro: words 0 to 127 hold the first-level entries and words 128 to 255 a pool of 512 second-level entries. Entry f of word w is bits 16f + 15 to 16f. A code is looked up with the next 7 stream bits as the word, the first stream bit in bit 0. Tables 0 to 3 form the literal group and tables 4 and 5 the command group, and every table of both groups is read at the same word. Each code has a home table and a slot (field) in its group. Its first-level entry for word w is field slot of word w in table home XOR (w / 32) in the literal group, and home XOR (w / 64) in the command group, so the code's first level is spread evenly over the tables of its group. Its pool lies in its home table, and the pool of a table is shared by the codes at home there.

.. list-table:: Entry format
   :header-rows: 1

   * - Bits
     - Leaf (bit 15 = 0)
     - Pointer (bit 15 = 1, first level only)
   * - 14:11
     - Code length L, 0 to 15, in bits
     - Second-level bits K, 1 to 8
   * - 10
     - 0 in the table. Set in a write, it asks for a fill (Table entries).
     - 0
   * - 9:0
     - Symbol
     - Bits 8:0 pool entry P

A pointer sends the lookup to pool entry P + v, where v is the K stream bits after the first 7. That entry is word 128 + (P + v) / 4, field (P + v) mod 4, and is a leaf whose L counts all the code's bits. A code of 7 bits or less decodes in one cycle, and a longer one (up to 15 bits) in two. Codes are written bit-reversed, as the stream sends them: a code of length L fills every first-level word whose low L bits are its reversed code. The parser allocates pool entries to the codes of a table in code order from entry 0. Within a code, the groups of 9- to 15-bit codes follow each other in ascending order of their 7-bit prefix from the table's running base.

Literal prefix code t (0 to 15) has home table t / 4 and slot t mod 4. Insert-and-copy code t (the block type) has home table 4 and slot t, and distance code t (0 to 3) home table 5 and slot t. A literal lookup thus takes field t mod 4 of table (t / 4) XOR (w / 32), an insert-and-copy lookup field t of table 4 XOR (w / 64), and a distance lookup field t of table 5 XOR (w / 64), where w is the word that was read. The decoder registers bits 6:5 of every first-level read address for this select, beside the tree index, so the select comes from flops. The context map is table 6, with one 4-bit tree index per context, the final index after any inverse move-to-front transform. The literal entry for block type b and context id c is nibble c mod 4 of field (c / 4) mod 4 of word 4b + c / 16. The distance entry for block type b and context id c is nibble c of field b mod 4 of word 128 + b / 4.

A stream is accepted when its WBITS is 14 or less and each meta-block keeps to these bounds: at most 16 literal prefix codes, 4 insert-and-copy codes and 4 distance codes, at most 32 literal block types, 4 insert-and-copy block types and 32 distance block types, and at most 512 second-level entries in each table. A legal stream beyond them ends its object with FALLBACK. Note that the stock encoder raises WBITS to 18 at quality 0 and 1 whatever lgwin it is given, so its output at those qualities always ends with FALLBACK.

A bound is checked as soon as its value is read, NBLTYPES and NTREES at their fields and a table's pool when the code that overflows it is complete. That point places the fault in stream order for the status rule of the Interface document (AXI4-Stream output). A context map whose values do not use every tree index below NTREES breaks RFC 7932 (section 7.3) and ends the object with CORRUPT.

Sizes
-----

Cells are counted by unit at synthesis and again after placement with timing repair, which adds the hold and repair buffers on the macro inputs. Synthesis keeps every register's name and polarity for the equivalence checks, and the ASAP7 scan-ready flops have only an inverted output, so a register costs about two cells.

.. list-table:: Lane cells (runs lane-synth-1 and lane-place-1)
   :header-rows: 1

   * - Unit
     - Instance
     - Synthesis
     - Placed with repair
   * - Decoder, own logic
     - ``u_decoder``
     - 7,244
     - 6,801
   * - Block-switch decoder
     - ``u_decoder.u_switch``
     - 6,820
     - 6,740
   * - Bit reader
     - ``u_decoder.u_reader``
     - 3,357
     - 3,230
   * - Distance ring buffer and decode
     - ``u_decoder.u_distance``
     - 984
     - 897
   * - Literal context
     - ``u_decoder.u_context``
     - 140
     - 127
   * - Seven table wrappers
     - ``u_decoder.g_table``
     - 1,197
     - 1,189
   * - Copy engine, own logic
     - ``u_copy_engine``
     - 2,714
     - 2,512
   * - History
     - ``u_copy_engine.u_history``
     - 4,222
     - 3,472
   * - Window buffer
     - ``u_copy_engine.u_window_buffer``
     - 1,092
     - 929
   * - Command queue
     - ``u_cmd_fifo``
     - 1,356
     - 1,348
   * - Dictionary port
     - ``u_dict_port``
     - 1,843
     - 1,806
   * - Port registers, and repair buffers after placement
     - lane level
     - 930
     - 5,830
   * - Total
     -
     - 31,899
     - 34,881

The lane has 6,140 registers and 4,329 um2 of cells at synthesis, and 5,058 um2 after placement, beside 4,916 um2 of table macros. SLVT cells are 7.2% at synthesis and 15.6% after repair. The lane's estimate is corrected from 24,000 to 35,000 placed cells, within the specification's limit of 48,000.

.. list-table:: Top cells at synthesis, lanes as hardened blocks (run top-synth-2)
   :header-rows: 1

   * - Unit
     - Cells
   * - Header parser
     - 17,578
   * - Output merge
     - 9,861
   * - Window bays
     - 6,552
   * - Lane port registers
     - 2,476
   * - Dispatch
     - 2,393
   * - Staging rings
     - 2,297
   * - Register block
     - 2,193
   * - Ingress and ring reader
     - 751
   * - Other units and top level
     - 57
   * - Total
     - 44,158

The top has 9,426 registers at synthesis (run top-signoff-10). The first synthesis (run top-synth-1) gave 63,656 cells, over sign-off's ceiling of 51,000 (1.5 times the specification's limit of 34,000). Three changes brought it under: the parser reads each complex code twice instead of holding 704 code lengths in flops, output merge keeps 8 transfers per lane and shows the finished beat without a port register, and each staging ring lists up to eight object ends instead of holding a last flag per word. The top's estimate is corrected from 17,000 to about 50,000 placed cells.

.. list-table:: Header parser against ``CODE_LENGTHS_PER_CYCLE`` (runs repo_c1, repo and repo_c4)
   :header-rows: 1

   * - Code lengths a cycle
     - Workload header cycles
     - Parser cells
     - Top cells
     - Top worst slack at synthesis
     - Workload bytes a cycle
   * - 1
     - 21,266
     - 16,154
     - 42,824
     - -362 ps
     - 3.2388
   * - 2
     - 19,723
     - 18,112
     - 44,777
     - -254 ps
     - 3.2027
   * - 4
     - 19,312
     - 21,915
     - 48,437
     - -877 ps
     - 3.2076

The top was synthesized with the lane as a block (tools/synth.tcl with the lane's slow view), runs
repo_c1, repo and repo_c4, and the frozen RTL gives 44,399 top cells and 17,617 parser cells at two
code lengths a cycle (run repo_base). The header cycles are from the parser's unit bench and the
workload figures from the top bench (runs c1_workload, new_workload, c4_workload). No value reaches
6 bytes a cycle, and the three workload figures lie within 1.2% of each other, which one seed does
not separate from the interleave's own variation. ``CODE_LENGTHS_PER_CYCLE`` stays at 2. Four lengths a cycle misses timing
by far, and one length a cycle saves 1,958 parser cells for 7.8% more header cycles.

The whole design comes to about 172,000 cells at synthesis (four lanes of 31,899 and the top's 44,158) and about 190,000 placed, against the first estimate of 113,000, with 40 macros.

Floorplan
---------

Lane
~~~~

The lane's outline is 112.32 x 172.8 um with a core margin of 1.08 um, a core of 110.16 x 170.64 um (18,798 um2). It is sized for 54% utilization at the start as the floorplan check measures it, cells and macros at global placement over the core: 10,210 um2, 54.3% (run lane-outline-1, the CI flow of commit 85c2499). Both sides are whole multiples of the site, the row and the M4 to M7 pitches (1.728 um across, 8.64 um up), so that a mirrored copy stays on its tracks.

The frozen RTL had an outline of 107.136 um by the same height, at 54.1%. The rate change (commit 0aaab24) added about 2,400 cells, which took that core to 57.1% (CI of commit 4890ec7), over the check's band of 3 points. The height follows the bay's 166.6 um window macros, which stand beside the lane's window edge and must fit within its height, and a taller lane would make both arms of the top taller for nothing, so the width grew, by three steps of 1.728 um. The decode channel did not need it: it is sized from the table-loop cells, whose area did not change (2,026 um2, a channel of 23.81 um in both outlines), and the table columns keep their place at the west edge. The added 5.18 um therefore widen the field between the east table column and the window edge, where the copy engine, the history and the port registers stand, and lengthen the north edge, whose buses keep their order over the longer stretch. The east and south pin edges keep their design.

The seven tables stand in two columns at the west edge, four in the west column mirrored so that their pins face east and three in the east column facing west. Between them lies the decode channel, sized from the table-loop cells' area at 60% density and never narrower than 20 um. An inclusive region holds the table-loop cells (``u_decoder`` except ``u_decoder.u_switch``, whose block-switch code storage is off the loop) in that channel, so the loops stay beside their macros while the port registers are pulled to the window edge. The lane routes on M2 to M6.

.. list-table:: Lane pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - M5
     - ``stg_``, ``tbl_``, ``mb_``, ``dict_`` in that order, from the decode channel to 2 um short of the east corner
   * - east (window edge)
     - M4
     - ``win_`` and ``out_``, facing the bay
   * - south
     - M5
     - ``scan_en`` and ``scan_in``, ``clk`` and ``rst``, ``scan_out``, over 20 um from the middle of the edge

The lane's grid has rails on M1 and M2, vertical M5 straps 0.12 um wide and horizontal M6 straps 0.288 um wide, both at a 5.4 um pitch. The M6 straps are the lane's supply pins. The table macros have M5 straps of their own over their M4 supply bars.

Top
~~~

The top's die is the L itself (a DEF DIEAREA polygon), so rows, grid straps and wires end at its edges and nothing enters the notch. Every edge lies on a 2.16 um grid. The outline is derived from the lane's view:

- the west arm is as wide as the core margin, a lane, a bay and a west spine of at least 21.6 um
- the south arm is as high as a 6.48 um strip for the lanes' south pins, a lane and a south spine of at least 21.6 um
- the die is as high as the south arm, two lanes, the 10.8 um channel between lanes 0 and 1 and a 12.96 um north strip
- the die is as wide as the west arm, two lanes, the 5.04 um channel between lanes 2 and 3, a bay, the core margin and two 0.048 um track steps

With the lane's view of 112.32 x 172.8 um the bounding box is 498.96 x 570.24 um, a die area of 284,527 um2 (0.2845 mm2), and the notch runs from (200.88, 200.88) to (498.96, 570.24), 38.7% of the box, which leaves 174,428 um2 for the L (run top-outline-1, from the top's floorplan stage, ``make floorplan-top``). The west spine comes out 22.34 um wide after the outline grid and the south spine 21.6 um. The lanes stand 10.8 um apart in the west arm and 5.06 um in the south arm after track alignment, against the 12 um that the requirements allow.

The frozen outline, from a lane of 107.136 um and spines of at least 28 and 26 um, was 490.32 x 576.72 um, 282,777 um2, with the notch at 37.5% of the box. Those spines were read again on the layout of run release-2, by cell area against row area and by routed wire length against track length in 10.8 um bins. Beside lane 1 the west spine held under 5% cells and used under a tenth of its vertical and horizontal tracks, since the buses of lanes 0 and 1 run down over their bays rather than in the spine. Beside lane 0 it held 40 to 65%, the ports and units next to the elbow. East of the elbow the south spine held no cells and its horizontal wires filled one 10.8 um bin to about 40% and the next to under a tenth. Only the corner next to the notch was crowded. Both spines were therefore narrowed to 21.6 um, which takes back 6,970 um2 of the 8,719 um2 that the wider lane adds at the old spines (505.44 x 576.72 um, 291,497 um2), and left the routed top with +28.6 ps of setup slack at SS and +8.9 ps of hold at FF in the flow's own timing, on an earlier top netlist (run top-outline-1). A west spine of 19.44 um with a 10.8 um north strip as well, 282,222 um2 and within the goal, left +2.5 ps of setup with 14 edges over their adjusted capacity at global route (3 with 21.6 um spines), its worst path inside the parser's length loop in the crowded corner, and was not taken (run top-outline-1). The die-area goal of the specification's limits, the frozen outline's 282,778 um2, is therefore exceeded by 1,749 um2 (0.6%) and is listed in ``signoff/pending``. The north strip and the channels were not changed.

.. list-table:: Blocks
   :header-rows: 1

   * - Block
     - Place
     - Orientation
   * - ``u_lane0``
     - west arm, directly north of the elbow, window edge east
     - R0
   * - ``u_lane1``
     - west arm, above lane 0 with a 10.8 um channel
     - R0
   * - ``u_lane2``
     - south arm, at the elbow's east side, window edge west
     - MY
   * - ``u_lane3``
     - south arm, east of lane 2 with a 5.04 um channel (5.06 um measured, after track alignment)
     - R0
   * - bays 0, 1 and 3
     - east of their lanes
     - even bank MY, odd bank R0
   * - bay 2
     - in the elbow, west of lane 2
     - even bank R0, odd bank MY
   * - staging macros
     - two columns at the west edge of the elbow with a 20 um ingress channel between them, rings 0 and 1 in the west column
     - west column MY, east column R0

Each bay is a 5.04 um gap at the lane's window edge, the even bank, a 19.44 um logic channel and the odd bank, 65.14 um in all. Both banks face the channel with their pins and stand 3.072 um above their lane's origin, and an inclusive region keeps the bay's cells in its channel. Lane 2's origin is set so that its M5 pins stay on the top's tracks when it is mirrored. The parser, output merge, dispatch and register block have no region and are placed freely in the elbow and the spines, since holding the parser in the elbow made its paths longer. Row pieces under 14 um (in the window gaps, between the south lanes and at the west strip) get no taps and are left as routing space.

.. list-table:: Top pins
   :header-rows: 1

   * - Ports
     - Place
     - Layer
   * - ``s_axis_``
     - west edge of the elbow, beside the upper staging row
     - M4
   * - ``m_axis_``
     - west edge of the elbow, beside the lower staging row and output merge
     - M4
   * - ``dict_req_``
     - the notch's west edge, from 2 um above its inner corner
     - M4
   * - ``dict_rsp_``
     - the notch's south edge, from 2 um east of its inner corner
     - M5
   * - ``s_axil_``, ``rst_n``, ``lite_rst_n``, ``scan_``
     - south edge of the elbow, west of bay 2
     - M5
   * - ``clk``, ``lite_clk``
     - east end of the elbow's south edge, the point nearest both arms
     - M5

The dictionary pins lie at a 0.48 um pitch and reach 0.5 um into the die, because on a shorter pin the router drops its via at the die edge, against the notch.

The top's grid has the lane's rails and its M5 and M6 straps over its own rows, vertical M7 straps 0.544 um wide at a 10.8 um pitch over the lanes and the top's area alike, and M8 and M9 straps 1.6 um wide at a 21.6 um pitch. The M7 straps meet the lanes' M6 supply pins. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um. The bumps land on M9. The top routes signals on M2 to M7. Static IR drop is 3% per rail, shared as 2.5% for the top and 0.5% inside the lane. For the analysis a 256x64 macro draws 3 mW, a 256x128 macro 4 mW and a 2048x39 macro 5 mW.

The top's fill holds decap cells of the regular threshold (DECAPx10 to DECAPx1) on every free site within 10 um of each lane and SRAM and over the elbow, from the die's corner to the notch's inner corner, where the top's logic is densest, and plain fillers everywhere else. Both go in after the routed repair. On the layout of run topphys-final this gave 129,580 decap cells, 35,700 um2 and 433 pF between the supplies at TT (3.95 fF for a DECAPx10, from the kit's cell netlists in ngspice, since the Liberty views have no decap cells), and 406,511 fillers.

Bus plan
--------

Each lane's buses meet its own bay and the top units, and no bus crosses a partition, so no lane carries a feedthrough and the lane layout is the same in all four places. The ``win_`` and ``out_`` buses cross the bay's gap and the even bank to the logic channel, which both banks face with their pins. The north-edge buses run from the lane to a spine. Lanes 2 and 3 face the south spine, and lanes 0 and 1 reach the west spine through the channels north of them, past their bays. The buses have no register stations between their end registers, and their repeaters are placed by timing repair. The buses as routed in release 1.0, with their layers, end registers, repeaters in each lane and the worst setup and hold slack of each bus in each lane at SS and FF from flat timing of both levels, are given in the document Lane buses. Each port group's outside share as used in each lane, with its margin, is given in the document Lane port budgets as used. The project's checks write both from the final databases (``flow/checks/bus_plan.py`` and ``flow/checks/port_budgets.py`` in ``make checks-final``), and the copies in the repository are those of run checks-5.

.. list-table:: Lane buses (signals from ``dcmp_lane``)
   :header-rows: 1

   * - Bus
     - Out
     - In
     - Lane pins
     - Lane end
     - Top end
   * - ``stg_``
     - 9
     - 130
     - north, M5
     - output and input registers
     - registers in ``dcmp_lane_ports``, then the ring
   * - ``tbl_``
     - 0
     - 30
     - north, M5
     - input registers
     - registers in ``dcmp_lane_ports``, from the parser
   * - ``mb_``
     - 19
     - 46
     - north, M5
     - output and input registers
     - registers in ``dcmp_lane_ports``, to dispatch and from the parser
   * - ``dict_``
     - 33
     - 70
     - north, M5
     - output and input registers
     - request registers in ``dcmp_lane_ports``, and the response register at the dictionary port, shared by all four lanes
   * - ``win_``
     - 12
     - 66
     - east, M4
     - output and input registers
     - the macros' input latches, and no register on the return
   * - ``out_``
     - 39
     - 1
     - east, M4
     - output and input registers
     - registers in ``dcmp_lane_ports``, to the bay's write packer and output merge
   * - ``clk``, ``rst``, ``scan_``
     - 4
     - 7
     - south, M5
     -
     - clock tree, reset distribution register, scan ports

A lane has 466 signal pins. The top leaves ``mb_done_status`` unconnected, since it takes each object's status from ``out_status``.

Budgets
-------

A path across the lane's boundary runs from a register on one side to a register on the other within the period less the setup uncertainty, 1,066.667 - 32 = 1,034.667 ps. Each port's budget splits that into a share outside the lane and what is left inside. Budgets count from the clock tree's mean arrival at the boundary, every input is driven by a BUFx4_ASAP7_75t_R and every output drives 3 fF. The SRAMs have typical views only, so their delays take a 10% derate, twice the cells' 5%.

.. list-table:: Lane port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Outside path
   * - ``stg_``, ``tbl_``, ``mb_``, ``out_`` inputs
     - 780
     - 254.7
     - top register and spine wire
   * - ``stg_``, ``mb_``, ``dict_req_``, ``out_`` outputs
     - 700
     - 334.7
     - spine wire and top register
   * - ``dict_rsp_``, ``scan_in``
     - 800
     - 234.7
     - one top register (the dictionary response) or top port (``scan_in``, 300 ps outside the die) for all four lanes, and the spine wire to the farthest lane
   * - ``win_rd_``
     - 850
     - 184.7
     - bay address mux and wire to the macro pins, with the macro's setup
   * - ``win_rsp_``
     - 880
     - 154.7
     - macro clock-to-output (240 ps, 264 with the derate), SEC-DED corrector and wire to the lane pin
   * - ``rst``
     - 500
     - 534.7
     - top reset register, with the fan-out tree inside the lane

Inside the lane a registered bus holds only its port register and the wire to the pin, so the top takes most of the period for the run along the spine. Each direction of a window read crosses the boundary within one cycle. A read leaves the lane's ``win_rd_`` register and is latched by the macros at the next edge, and the corrected pair reaches the lane's ``win_rsp_`` register one cycle after the macros latch it. At the top's synthesis, the path from bay 2's macro to ``u_lane2/win_rsp_err`` missed by 23 ps, an estimate. After placement on the stand-in lane view (run top-place-standin, an estimate) the ``win_rsp_err`` paths had 26.5 to 41.7 ps of slack, the least of the window buses.

The budgets hold in all four placements because the lane's layout is the same in each, so its inside share is met once for all four. Each bay stands in the same place relative to its lane's window edge (the gap, the even bank next to the lane, the banks at the same height), and lane 2 and bay 2 are mirrored together, so every window path has the same length. The north-edge buses are of different lengths in the four places, and all of that difference falls in the top's share. The dictionary response and ``scan_in`` are driven once for all four lanes, and their longest run, to ``u_lane1``, took 753 and 779 ps on the layout of run topphys-final, which is why their share is 800 ps.

The registered inputs and the window pair took more than their first shares of 700 and 850 ps on the top rebuilt from the rate change (run budget-1). The staging data to ``u_lane1`` needed 755.8 ps at SS, because the top's port register stands south of ``u_lane0``, between the staging macros and the lanes (at x 32, y 199 um), and drives the spine past ``u_lane0`` to the pins on the north edge of ``u_lane1`` (y 564 um), and its clock arrives 53 ps after the mean of the lane's registers. The pair to ``u_lane1`` needed 865.9 ps, of which the SEC-DED corrector takes 528 ps and the bay's clock, 40 ps after the lane's, the rest beyond the macro. Flat timing met both paths with 99.7 and 74.3 ps to spare, since a registered input needs only its port register and wire inside the lane. The inputs were therefore given 780 ps and the pair 880 ps, which the lane met with 130 and 66 ps of setup slack under the first shares (run budget-1). The registered outputs keep 700 ps, because the dictionary request leaves the lane through logic and had only 89.6 ps to spare inside.

Flat timing alone does not hold the top to these shares. A lane that uses less than its inside share leaves the top's repair room to spare on the clock, and repair stops there. On the top of release 1.0, ``u_lane1``'s ``mb_done_pos`` outputs met flat timing with 127.7 ps and still used 701.1 ps of their 700 (run checks-3), over a spine of seven BUFx2 repeaters from the lane's north pins to port registers at the elbow. The top's repair therefore reads a second constraint file (``constraints/dcmp_top_budgets.sdc``) that limits each group's paths through the lane pins to the period less a tightening. The tightening is the largest excess of a pin's flat setup slack over its budget margin at SS, plus 20 ps. ``flow/checks/derive_budgets.py`` writes the file from the flat timing that the bus check writes (``bus_timing_slow.txt``), and the file names the run that it was derived from. It was first derived by hand from run checks-3 (175 ps for the registered buses in both directions, 130 ps for ``dict_rsp_`` and ``scan_in``, 70 ps for ``win_rd_``, 95 ps for ``win_rsp_`` and 120 ps for ``rst``), and again by the script from run top-dict-1: 183 ps for the registered inputs, 174 ps for the registered outputs, 139 ps for ``dict_rsp_`` and ``scan_in``, 60 ps for ``win_rd_``, 96 ps for ``win_rsp_`` and 104 ps for ``rst``. Sign-off, flat timing and the budget check read the functional constraints alone. On the top rebuilt with the first file, every group kept its share in every lane with at least 81.7 ps to spare at SS (run budget-2), and on the top rebuilt with the second, with at least 25.5 ps (``u_lane1``'s registered outputs, run top-dict-2).

The minimum outside delay is 0 for every port but ``win_rsp_data``, which comes straight from a window SRAM's output with its 218 ps clock-to-output, so its floor is 100 ps. With a floor of 0, hold repair put buffers on those inputs that took their setup slack, and flat timing at FF checks the real paths. ``win_rsp_valid`` and ``win_rsp_err`` leave the bay's read register, whose clock-to-output at FF is 35.1 ps at the least on the routed top, so their floor is 30 ps. A floor of 0 on these two made the lane's hold repair take their setup slack down to 1.9 ps. ``scan_in`` is timed like the registered buses, because a false path from it would leave the first register of every chain unconstrained. Only the paths to ``scan_out`` are false in ``func``, since the chain ends carry no data while ``scan_en`` is low. In ``shift`` every port takes 2 ns of the 10 ns period outside the block.

.. list-table:: Top port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``s_axis_``, ``m_axis_``, scan chains 0 to 2 and the lanes' chains
     - ``clk``
     - 535
     - 499.7
   * - ``dict_``
     - ``clk``
     - 430
     - 604.7
   * - ``s_axil_``, scan chain 3
     - ``lite_clk``
     - 960
     - 1,141.3

The outside shares are the specification's limits. ``rst_n`` and ``lite_rst_n`` reach only their synchronizers, so each is bounded to one period of its own clock regardless of clock latency, with no hold check.

Verification
------------

The testbench ``dcmp_tb`` is written from the Interface document. It drives every port of ``dcmp_top`` and checks every output byte against the reference model's output for its case, the status of every object, the handshake rules of all four ports, the quiet periods of both resets and the registers. A stand-in for the dictionary and transform unit answers from each case's dictionary file in request order, within 64 cycles. The bench's models of the window macros can invert any bits of the next read of either bank of a bay, which reaches every data and check bit of the SEC-DED code, whereas ``ECC_INJECT`` reaches only data bits 0 and 1.

A run is chosen by its ``+test`` argument and passes when it prints BENCH PASS. It fails when no stream transfer happens for 105,600 cycles while objects are in flight, the time of two of the longest header parses and a fifth of one (Header parse time). Every run starts with both resets asserted together for their minimum lengths (16 ``clk`` cycles and 8 ``lite_clk`` cycles), except ``reset_both``. In every run the ready and valid outputs are judged low from the fourth edge after a reset falls to the third edge after it rises. ``reset_core`` and ``reset_both`` also run from a random start state, which Verilator gives with ``+verilator+rand+reset+2``.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``workload``
     - The four workload objects, sent beat by beat in turn, with the rate figures
   * - ``directed``
     - Every status on every lane, each followed by an OK object, with gaps in the input, dictionary responses split and delayed, ``metadata_cut``, whose lane is granted only to end its object, ``raw_data_cut``, checked against ``raw_data_prefix``, ``dict_end``, whose first meta-block ends on a dictionary reference, and ``repeat_past_zero``, whose literal code repeats the last nonzero length (code 16) past a zero length that opens a group of the parser's length loop. Then ``sixteen_long`` on lane 3 while the parser writes ``sixteen_codes`` for lanes 0 and 1. Last, the copy rate: one object on each TID in turn with a copy of 24,000 bytes at distance 16,000, 1, 9 and 125, whose beats must leave at most 8 cycles apart, then four at once at distances 1, 9, 124 and 125, each lane at 8 cycles a beat with 3 cycles more for a first or last beat
   * - ``backpressure``
     - ``m_axis_tready`` high 40% of the time and low for 1,000 cycles in mid-object, with 30% gaps in the input, and ``postfix_distances``, a meta-block with NPOSTFIX 2 and explicit distance codes. Last, ``flush_end_2_3``, ``flush_end_3_2`` and ``flush_end_3_3`` twice on every TID with ``m_axis_tready`` held low for 12,000 cycles, so that each end transfer that needs a flush beat waits behind a full beat with the next object queued
   * - ``reset_core``
     - ``rst_n`` alone in mid-object at both ``lite_clk`` phases, and the accesses of the first cycle after it. Last, a probe that pulls the reset 300 ps after an edge with the probed ports high and prints them on the edges after the fall and the rise
   * - ``reset_lite``
     - ``lite_rst_n`` alone while a write and then a read wait, and during the quiet period, with traffic on every lane. Last, a probe that pulls the reset 300 ps after an edge with the probed ports high and prints them on the edges after the fall and the rise
   * - ``reset_both``
     - The resets apart at power-on, both and each alone in mid-traffic while register accesses wait, and a reset in each cycle of the register transfers between the clocks. Last, a probe that pulls the reset 300 ps after an edge with the probed ports high and prints them on the edges after the fall and the rise
   * - ``ecc``
     - ``ECC_INJECT`` for one lane, a double error on a workload object, every lane at once, then read faults at every bit of both banks of every bay. Last, a double error in the final copy of ``tail_copy`` on lane 0, read only once the decoder has gone on to the object behind it, which must decode
   * - ``registers``
     - Reset values, access rules, a write and a read started together, exact object counts, the busy bit and counter clears
   * - ``dict_reset``
     - ``rst_n`` while a dictionary response is due, with the unit kept out of reset
   * - ``ring_order``
     - A metadata block that fills lane 1's ring while lane 0 sends 300 beats. Then ``header_offset_256`` and ``header_offset_257``, whose second headers start inside a ring word and span 256 and 257 ring words from there, and ``heavy_header``, whose parse comes near the longest
   * - ``ring_ends``
     - Nine object ends taken into a ring whose lane is stopped at ``m_axis``
   * - ``review_cases``
     - First the stream cuts: ``single_cut`` alone on its TID and with an object behind it, ``single_last``, which must end with FALLBACK, and ``tail_cut``, whose bytes before CORRUPT are checked against the decode of ``tail_cut_zeros``. Then ``r1_held`` on lane 0 and ``late_words`` on lane 2 alone, with dictionary answers 48 to 60 cycles after their requests, which measure the hazards of rows C1 and C4 of the design review. Then ``dict_long``, ``r4_copy``, ``r4_raw``, ``r4_dict`` and ``c5_words`` on all four lanes with every dictionary response longer than its word (Design review, C4 and C5), with ``header_256``, which must decode, and ``header_257``, which must end with FALLBACK. The two parts share one run because sign-off takes at most 12 bench runs. The name ``stream_cuts`` still selects the first part alone. Last, ``context_wait`` alone on lane 0, which must end within 5,600 cycles of its last beat, because a lane that leaves its far copies' context answers unused waits for the copy engine's drain and takes 1,100 cycles more. Then ``dict_words`` alone on TIDs 2, 3, 1 and 0 in turn, and on TID 3 ``single_cut``, ``small_q5``, ``header_256``, whose data starts at the ring base's own address, and ``dict_words``, beside ``metadata_across``, ``long_then_short`` and ``short_then_long`` on TIDs 1 and 2. Then ``word_end_wait`` on lane 1, whose first meta-block ends in the last bit of a ring word on a dictionary word that waits for a far copy to go out, and ``corrupt_carry`` on TID 3, whose CORRUPT end carries three literals behind 502 bytes. Then ``switch_stall`` on lane 0, whose input stops for a while after the ring word where a command block count code ends at bit 58. Then ``word_end_wait`` on lane 2 with a double error in a read of its far copy, after which no dictionary request may come before its ECC_ERROR end. Last, on every TID ``metadata_overrun``, whose metadata runs 4 bytes past the object's last ring word and must end with CORRUPT, followed by ``overrun_next``, whose byte 4 would read as an empty last meta-block, and ``header_256_replay`` on TID 2, whose last complex code starts the window again at ring word 255 for its second pass and which must decode. Last, two order rounds of ``order_first``, ``order_second`` and ``order_third``, one dictionary word each, on lanes 2, 1 and 0, while the stand-in holds ``dict_req_ready`` low. Lane 2's request waits at the port. Lane 0's object starts after lane 1's by 500 cycles more than lane 2's took to reach the port, and the stand-in takes requests again as long after that, one cycle later in the second round, so the requests must leave in the order 2, 1, 0. Last, the boundary cases: fill bits after a last compressed meta-block ending on a literal, a copy and a word, with zero-fill controls; code-length repeats past the alphabet in each kind of code; objects cut where a meta-block ends at the end of the last beat, each followed by ``cut_next``; ``cut_insert_end`` on every TID, two TIDs at a time, whose last insert needs literals past the object's end, checked against the decode of ``cut_insert_end_zeros`` and followed by ``cut_next``; and valid objects that read a distance or insert-and-copy symbol through a pointer near their end

``review_cases`` prints the number of context reads that the read rule held back and that later went out (``FIGURE review_held_context_reads``) and of dictionary answers that came after the lane had taken the first literal behind their word (``FIGURE review_late_word_answers``), and fails when either is zero. The bench sees neither inside the lane, so both are inferred from the macro models and the dictionary port, with the hazard records that the model writes for each case. A held read counts once its word pair is read more often than the object's copies and its other context reads can account for. An answer counts as late when the lane's staging ring is read at the word after the one holding the literal's last bit no later than the response's last beat reaches the port, since the bit reader asks for a ring word only when it holds at most the word before it. Both counts are therefore lower bounds.

The order of dictionary requests between lanes (Interface, Dictionary port) is checked only in the order rounds of ``review_cases``. The bench cannot see when a lane makes its request, because it does not reach inside ``dcmp_top``, and the top's flattened mutant netlists keep no lane ports. In the order rounds the bench sets the order itself. Each lane's word gives a request of its own, which names the lane at the port. The three objects differ only in the word, so lane 1's request is made about as long after its object is queued as lane 2's took to reach the port, and the 500 cycles more that lane 0's object waits hold the order. In a simulation of the RTL with the arbiter's inputs traced, outside the bench, each of the three requests reached the arbiter about 1,150 cycles after its object was queued, lane 2's reached the port after 1,153, and lane 0's was made 1,652 cycles after lane 1's. A request that leaves while an older one waits fails the run with a line that names both lanes and the cycle.

The dictionary stand-in can answer with more bytes than the word holds, 48 to 64 in all, which the lane must drop. ``review_cases`` uses such answers only for objects that take no literal context from a dictionary response (Design review, T2).

Two runs outside the twelve keep the cases of the faults T1 and T2 (Design review), which they showed before the fixes: ``abort_two_ahead``, an abort of ``tail_copy`` after the decoder has gone two objects on, and ``long_responses``, ``small_q11`` with every answer longer than its word.

Every object must end within the bench's watchdog, and each ``single_cut`` and ``single_last`` object must end within 2,000 cycles of the acceptance of its last beat when it is alone, and within 6,000 when three of them arrive together.

The read faults of ``ecc`` send five ``ecc_probe`` objects to each lane. Each object sees single errors on 16 window reads and then a double error, which ends it with ECC_ERROR. Every bay gets single errors at all 39 bits of each bank, one bank at a time, and two reads with an error in each bank. The doubles of the four bays together pair every bit of each bank. The macro models check every word that they read against the code of the Window store, so the bench knows how many reads of each lane hold a corrected or an uncorrectable error. ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` must equal these counts in every ``ecc`` check, so an error that ``ECC_INJECT`` stores is counted once for each read of its word pair.

.. list-table:: Reset cases
   :header-rows: 1

   * - Case
     - Run
   * - ``rst_n`` alone in mid-traffic
     - ``reset_core``, ``dict_reset``, ``reset_both``
   * - ``lite_rst_n`` alone in mid-traffic
     - ``reset_lite``, ``reset_both``
   * - First cycle after ``rst_n``: a beat offered at ``s_axis``, ``m_axis_tready`` high, stray response beats at the dictionary port in the first four cycles, a register read
     - ``reset_core``
   * - First cycle after the quiet period of ``lite_rst_n``: a read, and a write read back, while the stream ports carry traffic
     - ``reset_lite``
   * - Both resets together at their minimum lengths from a random start
     - power-on of ``reset_core``
   * - ``rst_n`` alone and then ``lite_rst_n`` alone at their minimum lengths, each from its domain's random start
     - power-on of ``reset_both``
   * - Both resets, and each alone, at their minimum lengths in mid-traffic
     - ``reset_both``
   * - ``rst_n`` or ``lite_rst_n`` in each of the 8 ``clk`` cycles after a ``CONTROL`` clear, an ``ECC_INJECT`` write and an ``OBJECTS`` read are taken
     - ``reset_both``

After a reset in a register transfer, a counter clear must have acted on every lane or on none, a counter read must return the counter or, after ``rst_n``, zero, and an ``ecc_probe`` object must decode without error, because each reset disarms every lane.
