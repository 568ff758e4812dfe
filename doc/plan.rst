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
     - ``dcmp_ingress``, ``dcmp_stage_ring``
     - 4 x fakeram_256x128
   * - top
     - Header parser
     - ``dcmp_parser``
     -
   * - top
     - Dispatch
     - ``dcmp_dispatch``
     -
   * - top
     - Window store, four bays
     - ``dcmp_window_bay``
     - 8 x fakeram7_2048x39
   * - top
     - Output merge
     - ``dcmp_out_merge``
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
     - ``lane_decoder``
     - 7 x fakeram_256x64 in ``lane_table``
   * - lane
     - Command queue
     - ``lane_cmd_fifo``
     -
   * - lane
     - Copy engine with the 128-byte history
     - ``lane_copy_engine``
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

Each of ``rst_n`` and ``lite_rst_n`` passes a two-stage synchronizer (``dcmp_sync_cell``) in its own domain and is then distributed as a registered synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The lanes get ``rst`` from a register at the top. Synchronous reset acts within four edges of the reset's fall. The minimum lengths of the Interface document (16 ``clk`` cycles for ``rst_n``, 8 ``lite_clk`` cycles for ``lite_rst_n``) cover the synchronizer, the distribution registers, the lane's port registers and at least four cycles of reset at every register, with margin. No memory is cleared: the staging rings and the window are read only where they have been written since the reset, and the tables only after the parser has written them.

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

Scan is mux-D, with SDFH flip-flops swapped in after the floorplan and chains stitched by location after global placement. Each lane has four chains, and the top has four of its own, three on ``clk`` and one on ``lite_clk``. Chains never mix clocks and never end on a synchronizer's first stage.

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
     - Pulse: one 16-bit entry write
   * - ``tbl_sel``
     - 3
     - in
     - 0 to 3 literal tables, 4 insert-and-copy table, 5 distance table, 6 context map, 7 lane registers
   * - ``tbl_addr``
     - 10
     - in
     - Entry: word in bits 9:2, field in bits 1:0
   * - ``tbl_data``
     - 16
     - in
     - Entry value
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
     - Bytes, the first in bits 7:0
   * - ``out_end``
     - 1
     - out
     - The transfer ends the object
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

``mb_done_status`` is CORRUPT when the data breaks RFC 7932, and ECC_ERROR when the copy engine has met an uncorrectable window word in the object. With any status other than OK, ``mb_done_end`` is high. After ``mb_done_end`` the top discards the object's remaining input up to its beat with TLAST. The lane starts every object with an output position of 0, the distance ring buffer at 16, 15, 11, 4 (the last distance first) and both context bytes at 0.

Table entries
~~~~~~~~~~~~~

A write through ``tbl_`` sets one 16-bit field of one 64-bit table word. The table wrapper reads the word, merges the field and writes it back in the next cycle, so the parser sends a lane at most one write in any two consecutive cycles. A write to table 7 sets a lane register at once.

Output credits
~~~~~~~~~~~~~~

The lane starts with 16 credits, spends one for each ``out_valid`` and gets one back with each ``out_credit``. It sends only with a credit in hand. Output merge holds 16 transfers for each lane and returns a credit when it has packed a transfer into a beat, so a stall at ``m_axis_tready`` stops the lane within the round trip and loses nothing.

Window reads
~~~~~~~~~~~~

The bay alternates read and write cycles on its two macros. The lane sends at most one read in any two consecutive cycles. A read registered at ``win_rd_valid`` in cycle n is latched by both macros at the end of cycle n (read slot) or n + 1 (write slot). The bay corrects the word pair in the following cycle, and the lane's ``win_`` input register captures it at the end of cycle n + 1 or n + 2. 

The bay writes every output byte of the lane to the window at the lane's output position, which it counts from 0 at each object's start. It writes only whole 8-byte word pairs. The copy engine keeps the last 128 output bytes in flops and serves every copy of distance 124 or less from them. It reads the window only for distances of 125 or more, and a read covers only bytes more than 64 positions behind the engine's output position, counted in bytes sent on ``out_``. The bay's write lag (8 bytes in the lane's and the top's output registers, up to 7 in the packer's open pair and at most two queued pairs of 16, 31 bytes in all) is therefore always behind the oldest byte that a read may cover, so a read never meets a byte still on its way to the window. A history of only 64 bytes would not do, because the word pair that holds the source of a copy at distance 65 to 71 also holds bytes that the read rule excludes. The four history entries ahead of the output are rewritten every cycle, which is why the reach is 124 and not 128.

The copy engine uses a returned word pair in the cycle that the lane's input register presents it, unless the pair is flagged uncorrectable. Counted from the engine's decision to read, the data is back in 3 or 4 cycles, within the limit of 6, and an assertion in the copy engine checks every read against 6 cycles.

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

The block-switch codes are numbered b = 2c + k, with category c (0 literals, 1 insert-and-copy, 2 distances) and k 0 for the block type code and 1 for the block count code. A code with a single symbol has every length count 0, its symbol at i = 0, and takes no bits. A category with one block type has no block-switch codes. The lane decodes these codes one bit a cycle, since block switches are rare.

Lane pipeline
-------------

The decoder (``lane_decoder``, with the bit reader and the seven table wrappers) turns the stream into commands. The command queue (``lane_cmd_fifo``, 8 entries of 44 bits) carries them to the copy engine, which writes the object's bytes to ``out_``. Every unit output that leaves the lane passes the lane's output registers, and every input passes its input registers.

.. list-table:: Commands
   :header-rows: 1

   * - Bits 43:42
     - Command
     - Bits 40:0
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

Bit 41 of every command is the object parity, which flips after each End. A copy never reaches past the bytes already produced, since its distance is at most the output position (RFC 7932, section 9.2), but it may overlap the bytes that it produces itself.

The decoder tracks the two last output bytes for the literal context. After a copy or a dictionary command, when the literal block type's context-map entries are not all equal, it waits until the copy engine reports ``drained`` (the queue empty and every command finished) and takes the bytes from ``last_bytes`` (the last byte in bits 7:0). With equal entries the context does not matter, and decoding goes on.

On a dictionary reference the decoder sends the request to the dictionary port (``dreq_valid``, ``dreq_data`` as at the top; only while ``dreq_busy`` is low), waits for ``drsp_done`` with the byte count, and then queues a dictionary command. The count gives the output position and the meta-block's remaining length. The copy engine reads the response from the port's buffer (``dbuf_index``, six words of 8 bytes) and frees it with ``dbuf_release``.

When the copy engine receives an uncorrectable window word, it drops the object's bytes from there on, raises ``ecc_abort`` with the object's parity, and replaces the status of the object's End with ECC_ERROR. If the decoder is still in that object, it stops, answers its job with ECC_ERROR and ``mb_done_end``, and queues the End. ``ecc_abort`` falls when the copy engine takes that End.

Rate
----

Each lane retires at most one prefix symbol a cycle. The cycles a lane needs for an object follow from the model's counts (``python3 -m model.report``) as

   cycles = symbols + second-level lookups + 7 x context waits + 20 x dictionary round trips + 40 x block switches

A context wait is a literal after a copy or a dictionary word whose block type has unequal context-map entries. Without an early fetch of the copy's last two bytes, it costs the copy engine's drain, measured on the unit at 6 to 9 cycles for a window copy of 4 to 16 bytes and 2 to 5 for a copy from the history; 7 is used here. A dictionary round trip takes about 20 cycles through the port registers, dispatch and the unit. A block switch takes about 40 cycles for the bit-serial type and count codes and the reload of the context-map entries.

.. list-table:: Derivation for the workload (model counts of the committed vectors)
   :header-rows: 1

   * - Object
     - Quality
     - Symbols
     - Second-level
     - Context waits
     - Dictionary
     - Switches
     - Bytes a cycle, with waits
     - Bytes a cycle, waits hidden
   * - workload0
     - 5
     - 48,058
     - 3,362
     - 0
     - 0
     - 1
     - 1.91
     - 1.91
   * - workload1
     - 5
     - 48,090
     - 3,291
     - 0
     - 257
     - 2
     - 1.74
     - 1.74
   * - workload2
     - 11
     - 49,765
     - 2,494
     - 4,802
     - 552
     - 35
     - 1.00
     - 1.52
   * - workload3
     - 11
     - 49,452
     - 2,757
     - 4,705
     - 530
     - 51
     - 1.01
     - 1.52

With all four lanes decoding, the sum is 5.66 bytes a cycle when every context wait drains the copy engine, and 6.69 when the waits are hidden. The target of 6 therefore needs the copy's last two bytes before the copy engine reaches them, which the plan's early fetch gives only where both bytes have already been produced (design review S1). The first RTL waits for the drain, so the workload figure is expected near 5.7 until the early fetch is added. It stands as an open item.

The parser's share is the header work: about 3,500 cycles a quality-5 object and 10,000 a quality-11 object at two code lengths a cycle and one table write in two cycles, against 50,000 to 65,000 cycles of decoding, so one parser serves four lanes.

Table format and accepted streams
---------------------------------

Each of the tables 0 to 5 is one 256 x 64 macro: words 0 to 127 hold the first-level entries and words 128 to 255 a pool of 512 second-level entries. Entry f of word w is bits 16f + 15 to 16f. Up to four prefix codes share a table, one in each field (slot) of the first-level words, and the pool is shared by the codes in the table. A code is looked up with the next 7 stream bits as the word, and its slot as the field.

.. list-table:: Entry format
   :header-rows: 1

   * - Bits
     - Leaf (bit 15 = 0)
     - Pointer (bit 15 = 1, first level only)
   * - 14:11
     - Code length L, 0 to 15, in bits
     - Second-level bits K, 1 to 8
   * - 10
     - 0
     - 0
   * - 9:0
     - Symbol
     - Bits 8:0 pool entry P

A pointer sends the lookup to pool entry P + v, where v is the K stream bits after the first 7. That entry is word 128 + (P + v) / 4, field (P + v) mod 4, and is a leaf whose L counts all the code's bits. A code of 7 bits or less decodes in one cycle, and a longer one (up to 15 bits) in two. Codes are written bit-reversed, as the stream sends them: a code of length L fills every first-level word whose low L bits are its reversed code.

Literal prefix code t (0 to 15) lies in table t / 4, slot t mod 4. Insert-and-copy code t (the block type) lies in table 4, slot t. Distance code t (0 to 3) lies in table 5, slot t. The context map is table 6, with one 4-bit tree index per context. The literal entry for block type b and context id c is nibble c mod 4 of field (c / 4) mod 4 of word 4b + c / 16. The distance entry for block type b and context id c is nibble c of field b mod 4 of word 128 + b / 4.

A stream is accepted when its WBITS is 14 or less and each meta-block keeps to these bounds: at most 16 literal prefix codes, 4 insert-and-copy codes and 4 distance codes, at most 32 literal block types, 4 insert-and-copy block types and 32 distance block types, and at most 512 second-level entries in each table. A legal stream beyond them ends its object with FALLBACK.
