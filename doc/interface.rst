Interface
=========

``dcmp_top`` decodes RFC 7932 (Brotli) streams for four HTTP objects at once. Each object arrives on the AXI4-Stream input with a TID that names its lane, and its decoded bytes leave on the AXI4-Stream output with the same TID. Lanes share one dictionary port, toward the dictionary and transform unit, and one AXI4-Lite register block.

This document gives everything that can be seen at the ports and registers. Where two requests can meet on one address or resource, it gives the outcome or states that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 937.5 MHz (1.066667 ns). Every port but AXI4-Lite is sampled and driven on its rising edge.
   * - ``lite_clk``
     - in
     - AXI4-Lite clock, 468.75 MHz. Each rising edge is aligned with every second rising edge of ``clk`` at the ports.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``lite_rst_n``
     - in
     - Register block reset, active low, asynchronous to both clocks.

``rst_n`` must be held low for at least 16 ``clk`` cycles, and ``lite_rst_n`` for at least 8 ``lite_clk`` cycles. Both clocks must run during a reset. The derivation of these lengths is in the plan (Clocks, resets and modes).

Each reset passes a two-stage synchronizer in its own clock domain and then acts on the logic as a synchronous reset. From the fourth rising ``clk`` edge after ``rst_n`` falls until the third rising edge after it rises, ``s_axis_tready``, ``m_axis_tvalid`` and ``dict_req_valid`` are low as sampled on each of those edges, and ``dict_rsp_ready`` is high. Transfers in the three cycles after ``rst_n`` falls may still be accepted, and are lost with the rest. Every object in progress is lost, and the host must send each lost object again from its first beat. The dictionary and transform unit is reset by the same ``rst_n``. No dictionary request is sent in the 64 ``clk`` cycles after ``rst_n`` rises, and any response beat that arrives with no request outstanding is dropped.

From the fourth rising ``lite_clk`` edge after ``lite_rst_n`` falls until the third rising edge after it rises, every AXI4-Lite ready and valid output is low as sampled on each of those edges. An access in progress when ``lite_rst_n`` falls is lost. ``lite_rst_n`` returns the control registers to their reset values and does not stop decoding. Counters and ``LANE_STATUS`` are in the ``clk`` domain and are reset by ``rst_n`` only.

AXI4-Stream input
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_tdata``
     - 128
     - in
     - Compressed bytes, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - 16
     - in
     - Byte qualifiers
   * - ``s_axis_tid``
     - 2
     - in
     - Lane of the beat
   * - ``s_axis_tlast``
     - 1
     - in
     - Last beat of an object
   * - ``s_axis_tvalid``
     - 1
     - in
     - Beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - Beat accepted when high with ``s_axis_tvalid``

An object is the bytes of one Brotli stream, sent as beats with one TID and ending with a beat that has TLAST. A lane decodes its objects one after another, in the order of their beats. Beats of different TIDs may be interleaved in any order.

Every beat of an object but the last must have all 16 TKEEP bits high. On the last beat, TKEEP must have its low N bits high (N from 1 to 16). A byte whose TKEEP bit is low is taken as zero, so the block decodes every object as its stream followed by the 16 - N zero bytes of its last beat.

Each lane has a staging ring of 256 beats. A beat whose lane has a full ring waits inside the block, and ``s_axis_tready`` stays low, whatever the TID, until that ring has room. A lane's ring holds the ends of at most eight objects, and a beat with TLAST whose ring already holds eight waits in the same way. A lane frees ring space as it decodes, so the host must never wait for one object's output before sending the rest of it. The ring releases the beats of a header only when its parse ends, so a meta-block header (with the stream header, for the first) that spans more than 256 ring words, counted as whole words from the word that holds its first bit, ends the object with FALLBACK.

AXI4-Stream output
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axis_tdata``
     - 256
     - out
     - Decoded bytes, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - 32
     - out
     - Byte qualifiers, the low N bits high
   * - ``m_axis_tid``
     - 2
     - out
     - Lane, the TID of the object
   * - ``m_axis_tuser``
     - 2
     - out
     - Status of the object, on the beat with TLAST; 0 on other beats
   * - ``m_axis_tlast``
     - 1
     - out
     - Last beat of an object
   * - ``m_axis_tvalid``
     - 1
     - out
     - Beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - Beat accepted when high with ``m_axis_tvalid``

Every beat of an object but the last carries 32 bytes. The last beat carries 0 to 32 bytes, has TLAST high and gives the status in TUSER. It is empty for an empty object, and it may also be empty, following a full beat, when the object's length is a nonzero multiple of 32. Beats of one TID leave in order. Beats of different TIDs may be interleaved, and their order is free. ``m_axis_tready`` may stay low for any time: each lane then stops, and no byte is lost.

.. list-table:: Status codes in ``m_axis_tuser``
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The object was decoded. Its bytes equal those of any RFC 7932 decoder.
   * - 1
     - FALLBACK
     - The stream is legal but lies outside the accepted bounds (see the plan, Table format and accepted streams). The host decodes the object.
   * - 2
     - CORRUPT
     - The stream breaks RFC 7932, or ends before its last meta-block is complete.
   * - 3
     - ECC_ERROR
     - A window word read for the object had an uncorrectable error.

The status is set by the object's first fault in stream order, so a stream that breaks an accepted bound and is corrupt further on ends with FALLBACK. With a status other than OK, the bytes before the last beat are a prefix of the bytes that a reference decoder gives before the fault, and the host discards them. One case is an exception. When a stream ends inside its last input beat before its last meta-block is complete, the object is decoded from the stream followed by the 16 - N zero bytes of that beat. Its bytes are those that a reference decoder gives for that longer stream, up to the first fault or the first bit past the beat, and can include bytes decoded from the zeros. The status is CORRUPT, unless the zeros complete the last meta-block without a fault, in which case it is OK although the stream was cut. A compressed meta-block whose data would start exactly at the end of the object's last beat ends the object with CORRUPT when it is not the last meta-block, and with FALLBACK when it is. The host must discard the output of every object that ends with a status other than OK. After any status the lane discards the rest of the object's input, up to and including its beat with TLAST, and then starts the next object of its TID. The object's stream ends with its last meta-block, and input bytes after that are discarded without a check. The bytes of a last metadata block are not checked, so the object ends with OK once its header has been read.

Dictionary port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dict_req_data``
     - 32
     - out
     - Request: bits 4:0 copy length (4 to 24), 15:5 word index, 22:16 transform (0 to 120), 31:23 zero
   * - ``dict_req_valid``
     - 1
     - out
     - Request valid
   * - ``dict_req_ready``
     - 1
     - in
     - Request accepted when high with ``dict_req_valid``
   * - ``dict_rsp_data``
     - 64
     - in
     - Response bytes, the first byte in bits 7:0
   * - ``dict_rsp_count``
     - 4
     - in
     - Bytes held by this beat, 0 to 8, from bit 0 upward
   * - ``dict_rsp_last``
     - 1
     - in
     - Last beat of the response
   * - ``dict_rsp_valid``
     - 1
     - in
     - Beat valid
   * - ``dict_rsp_ready``
     - 1
     - out
     - Held high: a response beat never waits

A request names a static dictionary word and a transform, exactly as the distance code gives them (RFC 7932, section 8). The unit answers each request with the transformed word, in one or more beats. Every beat but the last holds 8 bytes. The last beat holds 0 to 8 bytes, so an empty result (a transform that omits the whole word) is one beat with ``dict_rsp_count`` of 0. A transformed word has at most 48 bytes. Should a response break these rules, a ``dict_rsp_count`` above 8 counts as 8, and a lane keeps the first 48 bytes of a longer response. A lane takes the length of a transformed word from the request's transform and copy length (RFC 7932, section 8) and writes exactly that many bytes, which a compliant response holds. Should a response hold fewer bytes, the bytes of the word past the response and the literal contexts after it are undefined, and should it hold more, the extra bytes are dropped. The object still ends, and later objects are not affected.

The block assumes of the unit that it answers requests in the order in which it accepted them, that it presents the last beat of a response at most 64 ``clk`` cycles after the request was accepted, and that it is reset by ``rst_n``. The workload rate of the plan is derived for a unit that presents the last beat of every response 16 cycles after it accepted the request. Each lane has at most one request outstanding, and sends its next request only after it has written out the previous word. When several lanes have a request waiting, they are sent in the order in which they were made, and lanes that made theirs in the same cycle are sent from the lowest lane upward.

AXI4-Lite register block
------------------------

The register block has the five AXI4-Lite channels with 12-bit addresses and 32-bit data, on ``lite_clk``. Ports are ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid`` and ``s_axil_rready``.

A write is taken when both its address and its data have been accepted, and it is answered with OKAY. The block takes one write and one read at a time. Read data is taken on the second ``lite_clk`` edge after the read address is accepted, so a write that is accepted in the same cycle as the read address acts first. Accesses to addresses that are not listed below are answered with OKAY, writes are ignored and reads return 0. WSTRB is ignored: each write sets the whole register.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x44434D50
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0: a write of 1 clears every counter. Reads return 0.
   * - 0x008
     - ``ECC_INJECT``
     - RW
     - 0
     - Bits 3:0 select lanes, bits 5:4 the error: 0 none, 1 one data bit, 2 two data bits, 3 as 2. Bits 31:6 are ignored and read 0. See below.
   * - 0x010 + 4n
     - ``LANE_STATUS[n]``
     - RO
     - 0
     - Bits 1:0 status of lane n's last ended object, bit 8 lane n is busy (see below)
   * - 0x020 + 4n
     - ``OBJECTS[n]``
     - RO
     - 0
     - Objects ended on lane n
   * - 0x030 + 4n
     - ``ECC_CORRECTED[n]``
     - RO
     - 0
     - Window reads (word pairs) of lane n with a corrected error and no uncorrectable one
   * - 0x040 + 4n
     - ``ECC_UNCORRECTABLE[n]``
     - RO
     - 0
     - Window reads (word pairs) of lane n with an uncorrectable error in either bank

The ECC counters count window reads, and a lane may read one word pair twice (for the context bytes after a copy and for the copy itself), so one faulty pair can count twice. A copy of distance 125 or more reads each word pair of its source once, and can read the one or two pairs that hold its last two source bytes once more for the context of the next literal.

Counters are 32 bits wide, count in the ``clk`` domain and wrap. A read returns the value that the counter held at the ``clk`` edge on which the read data is taken. A clear written through ``CONTROL`` acts in exactly one ``clk`` cycle. An event in that same cycle is not counted.

A write of ``ECC_INJECT`` sets both of its fields. With a nonzero error, each selected lane is armed once. The next word pair that the lane's window bay writes is stored with the error in both of its banks: bit 0 of the data inverted for a single error, bits 0 and 1 for a double error, under the check bits of the true data. The register returns to 0 once every selected lane has written its pair, and at once when no lane is selected. A write with an error of 0 arms no lane, disarms any lane still armed, and keeps its value. A second write while lanes are still armed replaces the selection. ``lite_rst_n`` and ``rst_n`` each disarm every lane, and the register then reads 0, except that ``rst_n`` keeps a value whose error is 0.

The busy bit of ``LANE_STATUS[n]`` is set from the acceptance of an object's first beat on TID n until the lane has passed the object's last bytes and status to output merge, so it can clear while the object's last beat still waits at ``m_axis_``. It stays set while further objects of the lane are queued.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable, 0 in functional mode
   * - ``scan_in``
     - 20
     - in
     - Chain inputs: 0 to 3 the top's own chains, 4 + 4n to 7 + 4n lane n's
   * - ``scan_out``
     - 20
     - out
     - Chain outputs, in the same order

In functional mode ``scan_en`` is held low, and the scan inputs and outputs carry no data. Shift runs at 100 MHz on both clocks. The top's chain 3 holds the ``lite_clk`` registers, and chains 0 to 2 its ``clk`` registers.
