Design review
=============

The plan was reviewed against the requirements alone, before any design work, by working concrete cases through it. A second review of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the plan, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four codes a word with 8-bit roots fill all 256 words, so a code with lengths 1 to 8, 9, 9 needs 258 entries, and writing one code's entry overwrites the other three codes of its word.
     - high
     - 7-bit first level in words 0 to 127, second level in words 128 to 255, bounds stated in entries. The table wrapper writes one 16-bit entry by read-modify-write.
     - Model bounds report for every test stream; directed streams with 15-bit codewords and with two literal codes in one table (``directed``).
   * - R2
     - TID 1 sends 1 KiB of a longer header, then TID 0 sends 300 beats. The parser waits on lane 1, ring 0 fills and holds ``s_axis_tready`` low, and lane 1's bytes never arrive. A 64 KiB metadata block does the same.
     - high
     - The parser never waits on a dry ring. It requeues the lane and restarts the header later. Metadata is skipped by dispatch with a count that survives the requeue. A header longer than the ring ends FALLBACK.
     - ``ring_order``, with a 5 KiB metadata block.
   * - R3
     - Copies of distance 65 to 72 grow the write queue by half a word a cycle, and after about 120 bytes a read returns a stale word with clean check bits.
     - high
     - The bay alternates read and write cycles and writes 8 bytes per write cycle, so its queue stays within two word pairs. Copies of distance 64 or less are served from the copy engine's history.
     - Directed stream of copies at distance 65 to 72 and alternating distances 257 and 1,025 (``directed``); assertions in the bay and the copy engine.
   * - R4
     - Two literals and a copy at distance 1,000 with several literal codes take 8 cycles per 8 to 10 bytes, 4 to 5 bytes a cycle in total against 6.
     - high
     - The current block type's context-map entries are held in flops, all four literal tables are read at once, and the decoder waits for a copy's last bytes only when the block type's entries differ. The rate is derived from the model's counts (plan, Rate).
     - Directed stream of that pattern (``directed``); ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - R5
     - A dictionary response in flight across ``rst_n`` is taken by the wrong lane after reset, and every later reference is off by one.
     - high
     - The dictionary unit shares ``rst_n``. Dispatch sends no request for 64 cycles after reset and drops response beats with no request outstanding.
     - ``dict_reset``.
   * - R6
     - A one-cycle ``clk`` event at an even edge is never seen on ``lite_clk``, and a one-cycle ``lite_clk`` strobe acts for two ``clk`` cycles.
     - medium
     - Counters count in the ``clk`` domain and are read on aligned edges. Strobes cross as a toggle that the ``clk`` domain turns into one pulse.
     - ``registers``, with the reset release moved by one ``clk`` cycle.
   * - R7
     - ``scan_out`` has no output delay in ``func`` and is an unconstrained endpoint.
     - medium
     - False paths on the scan ports in ``func``, each with its reason. Every port has a delay in ``shift``.
     - Sign-off's early run on both levels in CI; the whole run's ``constrained`` and ``exceptions``.
   * - R8
     - A 55 um bay leaves no pin escape at the lane edge, and the 10 um rows between its macros get no taps.
     - medium
     - Bays of about 65 um with a 5 um gap at the lane edge and a channel of at least 18 um.
     - Floorplan check in CI; taps in sign-off's early run on the top.
   * - R9
     - A lane draws about 1.8 W/mm2, so a 2% top and 1% lane split of the drop is the wrong way round.
     - medium
     - 2.5% for the top and 0.5% for the lane, with sources under each bump's pad.
     - Sign-off ``ir`` at both levels and the script that adds the two.
   * - R10
     - Hold and repair buffers on the SRAM inputs add 4% to 12% of cells after synthesis, while the parser's parameter moves about 1%.
     - medium
     - Cells are counted at synthesis and after the first placement with repair, and the parameter is chosen among the values whose derived rate reaches 6.
     - Cell counts in the plan (Sizes).
   * - R11
     - The lanes' M6 power straps and the top's M8 straps are both horizontal and never meet.
     - medium
     - Vertical M7 straps over the lanes and the top join M6 to M8 and M9.
     - CI supply check at placement; sign-off ``grid`` and ``ir`` at the top.
   * - S1
     - At output position 20,000 a copy of distance 100 and length 250 is followed by a literal whose context entries differ. An early read of the copy's last two bytes returns bytes of the previous pass of the window.
     - high
     - No early read. The decoder takes the context bytes from the copy engine once its queue has drained, so they are always the bytes produced.
     - Directed stream of that case (``directed``).
   * - S2
     - A dictionary response does not say how many bytes it holds, so a transformed word of 5 bytes or an empty result cannot be told from padding.
     - high
     - ``dict_rsp_count`` gives the bytes of every beat, at the top and the lane. The byte order and the empty result are stated in the Interface document.
     - Directed streams with transform 1 and with an empty result (``directed``).
   * - S3
     - With ``m_axis_tready`` low for 1,000 cycles during a long copy, 4,000 bytes reach output merge, which has no way to stop the lane.
     - high
     - Output credits: each lane holds 16 and output merge returns one per transfer that it has packed.
     - ``backpressure``, with a 1,000-cycle stall.
   * - S4
     - A literal code with all 256 symbols at 8 bits needs 256 second-level entries, over a bound of 128 per code, so an ordinary object ends FALLBACK.
     - medium
     - The codes of a table share a pool of 512 second-level entries through pointers. Codes that need more stay with the host, as the plan states.
     - Directed stream with a flat 8-bit literal code (``directed``).
   * - S5
     - After ECC_ERROR the lane stops, its ring fills and ``s_axis_tready`` stays low for every TID.
     - high
     - After any status, the rest of the object's input is discarded up to its last beat.
     - ``ecc``, with a long object, traffic on the other lanes and a following object on the same TID.
