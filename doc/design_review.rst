Design review
=============

The plan was reviewed against the requirements alone, before any design work, by working concrete cases through it. A second review of the plan added the cases S1 to S5, and later work added L1 to L10. A fresh review of the plan after the rate change (early context reads, dictionary words off the decoder's path, table fills) added C1 to C10, and the bench cases written for the mutant survivors of runs lane-signoff-5 and top-signoff-6 added T1 and T2. Faults found at the block's ports after release 1.3 added T3 to T8. Each row gives the failing case, its severity, the fix now in the plan, or the reason for none, and the bench run or check that covers it. Bench runs are named by their ``+test`` argument and test vectors by their case name (the 97 cases in ``tests/cases/vectors``).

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
     - Model bounds report for every test stream. ``long_codes`` (15-bit codewords) and ``shared_table`` (two literal codes in one table) in ``directed``.
   * - R2
     - TID 1 sends 1 KiB of a longer header, then TID 0 sends 300 beats. The parser waits on lane 1, ring 0 fills and holds ``s_axis_tready`` low, and lane 1's bytes never arrive. A 64 KiB metadata block does the same.
     - high
     - The parser never waits on a dry ring. It requeues the lane and restarts the header later. Metadata is skipped by dispatch with a count that survives the requeue. A header longer than the ring ends FALLBACK.
     - ``ring_order``, with ``metadata`` (a 5 KiB metadata block) on TID 1 while TID 0 sends 300 beats.
   * - R3
     - Copies of distance 65 to 72 grow the write queue by half a word a cycle, and after about 120 bytes a read returns a stale word with clean check bits.
     - high
     - The bay alternates read and write cycles and writes 8 bytes per write cycle, so its queue stays within two word pairs. Copies of distance 124 or less are served from the copy engine's 128-byte history.
     - ``far_copy`` (distances 65 to 72, then alternating 257 and 1,025) in ``directed`` and ``backpressure``. Assertions in the bay and the copy engine.
   * - R4
     - Two literals and a copy at distance 1,000 with several literal codes take 8 cycles per 8 to 10 bytes, 4 to 5 bytes a cycle in total against 6.
     - high
     - The current block type's context-map entries are held in flops, all four literal tables are read at once, and the decoder waits for a copy's last bytes only when the block type's entries differ. The rate is derived from the model's counts (plan, Rate).
     - ``context_wait`` in ``directed``. ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - R5
     - A dictionary response in flight across ``rst_n`` is taken by the wrong lane after reset, and every later reference is off by one.
     - high
     - The dictionary unit shares ``rst_n``. Dispatch sends no request for 64 cycles after reset and drops response beats with no request outstanding.
     - ``dict_reset``, with ``small_q5``, ``small_q11`` and ``dict_words``.
   * - R6
     - A one-cycle ``clk`` event at an even edge is never seen on ``lite_clk``, and a one-cycle ``lite_clk`` strobe acts for two ``clk`` cycles.
     - medium
     - Counters count in the ``clk`` domain and are read on aligned edges. Strobes cross as a toggle that the ``clk`` domain turns into one pulse.
     - ``registers``, with the ``rst_n`` release moved by one ``clk`` cycle.
   * - R7
     - ``scan_out`` has no output delay in ``func`` and is an unconstrained endpoint.
     - medium
     - Only the paths to ``scan_out`` are false in ``func``, with their reason. ``scan_in`` keeps its delay, because a false path from it would leave the first register of every chain unconstrained. Every port has a delay in ``shift``.
     - Sign-off's early run on both levels in CI. The whole run's ``constrained`` and ``exceptions``.
   * - R8
     - A 55 um bay leaves no pin escape at the lane edge, and the 10 um rows between its macros get no taps.
     - medium
     - Bays of 65.14 um with a 5.04 um gap at the lane edge and a 19.44 um channel.
     - Channel widths in the top's placement report (``make place-top``, outside CI). Taps in sign-off's early run on the top's placed DEF, not yet run, since CI runs it on the top's netlist.
   * - R9
     - A lane draws about 1.8 W/mm2, so a 2% top and 1% lane split of the drop is the wrong way round.
     - medium
     - 2.5% for the top and 0.5% for the lane, with sources under each bump's pad.
     - Sign-off ``ir`` at both levels (lane 0.41%, top 2.14%) and the IR sum of the project's checks (2.55% on VSS, run checks-1).
   * - R10
     - Hold and repair buffers on the SRAM inputs add 4% to 12% of cells after synthesis, while the parser's parameter moves about 1%.
     - medium
     - Cells are counted at synthesis and after the first placement with repair, and the estimates are corrected in the plan. The parameter barely moves the rate, so no value reaches 6 on its own.
     - Cell counts in the plan (Sizes), from runs lane-place-1 and top-synth-1.
   * - R11
     - The lanes' M6 power straps and the top's M8 straps are both horizontal and never meet.
     - medium
     - Vertical M7 straps over the lanes and the top join M6 to M8 and M9.
     - Sign-off ``grid`` and ``ir`` at the top, not yet run. CI's supply check covers the lane only.
   * - S1
     - At output position 20,000 a copy of distance 100 and length 250 is followed by a literal whose context entries differ. An early read of the copy's last two bytes returns bytes of the previous pass of the window.
     - high
     - No early read. The decoder takes the context bytes from the copy engine once its queue has drained, so they are always the bytes produced.
     - ``overlap_context`` in ``directed``.
   * - S2
     - A dictionary response does not say how many bytes it holds, so a transformed word of 5 bytes or an empty result cannot be told from padding.
     - high
     - ``dict_rsp_count`` gives the bytes of every beat, at the top and the lane. The byte order and the empty result are stated in the Interface document.
     - ``dict_words`` (transform 1 and an empty result) in ``directed``.
   * - S3
     - With ``m_axis_tready`` low for 1,000 cycles during a long copy, 4,000 bytes reach output merge, which has no way to stop the lane.
     - high
     - Output credits: each lane holds 8 and output merge returns one per transfer that leaves its queue.
     - ``backpressure``, with a 1,000-cycle stall.
   * - S4
     - A literal code with all 256 symbols at 8 bits needs 256 second-level entries, over a bound of 128 per code, so an ordinary object ends FALLBACK.
     - medium
     - The codes of a table share a pool of 512 second-level entries through pointers. Codes that need more stay with the host, as the plan states.
     - ``flat_code`` in ``directed``.
   * - S5
     - After ECC_ERROR the lane stops, its ring fills and ``s_axis_tready`` stays low for every TID.
     - high
     - After any status, the rest of the object's input is discarded up to its last beat.
     - ``ecc``, with ``workload1`` ended by a double error, traffic on the other lanes and ``small_q5`` after it on TID 1.
   * - L1
     - A copy at distance 65 to 71 with a 64-byte history. Its source word pair also holds bytes less than 64 behind the output, so the read rule forbids the read, the history does not reach, and the copy engine waits for ever.
     - high
     - A history of 128 bytes, serving every copy of distance 124 or less.
     - ``far_copy`` in ``directed`` and ``backpressure``.
   * - L2
     - Literals are held in the decoder's pack while the command queue is full, and a copy command is made behind them. The literal state never flushes the pack, and the lane stops with no wrong byte.
     - high
     - The pack is also flushed when a command is pending.
     - ``far_copy`` in ``directed``. ``workload``.
   * - L3
     - A dictionary word runs past MLEN, or its response arrives after the object was aborted. No dictionary command takes the response, so the port's buffer is never freed and the lane's next reference waits for ever.
     - high
     - The decoder queues a dictionary command with a count of 0, and the copy engine frees the buffer.
     - No test vector yet.
   * - L4
     - In the cycle after the decoder writes a copy to the queue, ``drained`` still shows the state before it, and a literal takes context bytes from before the copy.
     - high
     - The decoder reads ``drained`` only with no command pending and none pushed in the previous cycle.
     - ``context_wait`` and ``overlap_context`` in ``directed``.
   * - L5
     - After an uncorrectable word, window reads of the aborted object are still in flight when the next object starts, and a late response reaches it.
     - high
     - The copy engine sends the object's End only once every window read has returned, and ``ecc_abort`` falls in the cycle after.
     - ``ecc``, with ``small_q5`` after the aborted ``workload1`` on TID 1.
   * - L6
     - After an explicit distance the decoder reads the next insert-and-copy symbol ahead. When the distance is a dictionary word that ends the meta-block, that symbol belongs to the next header, and ``mb_done_pos`` points past it.
     - high
     - The symbol is discarded and ``mb_done_pos`` is the position right after the distance.
     - ``dict_end`` in ``directed``, on TIDs 0 and 3.
   * - L7
     - ``rst_n`` falls in mid-cycle, and the port ready and valid outputs, gated by the raw reset, fall at once through an untimed path. An AXI4-Lite valid can drop in the middle of a transfer.
     - medium
     - The ports are driven from the synchronized resets only and are quiet from the fourth edge after the reset falls.
     - ``reset_core``, ``reset_lite`` and ``reset_both``.
   * - L8
     - The workload's beats arrive interleaved one by one, and a full ring holds ``s_axis_tready`` low for every TID, so every lane takes input at the rate of the slowest. The first integrated run measured 3.19 bytes a cycle against 6.
     - high
     - None yet. The plan's rate derivation now includes the coupling, and the target stands as an open item (plan, Rate).
     - ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - L9
     - A stream ends inside its last input beat. The bytes past the beat's last valid byte reach the lane as zeros, and the lane can emit bytes decoded from them before it ends the object with CORRUPT, so that output is not a prefix of a reference decoder's.
     - low
     - None in the RTL, since carrying the last beat's byte count to the parser and the lane's bit reader needs a lane port. The Interface states exactly which bytes can come out: those that a reference decoder gives for the stream followed by the zero bytes of its last beat, with CORRUPT unless the zeros complete the last meta-block.
     - ``tail_cut`` in ``review_cases``, cut 7 bytes into its last beat, whose output must be a prefix of the decode of ``tail_cut_zeros``.
   * - L10
     - A stream ends exactly at the pad of an uncompressed meta-block, at a beat boundary. The parser started the job, and the lane read the ring past the object's last word. Alone on its TID the lane waited for ever, and with an object behind it the lane emitted that object's first bytes.
     - high
     - The parser ends such an object with CORRUPT, since an uncompressed meta-block holds at least one byte. It also ends an object whose compressed meta-block would start its data at the end of the last word: with CORRUPT when the meta-block is not the last, and with FALLBACK when it is, since a last meta-block whose codes all have a single symbol can legally need no data bits (Interface, AXI4-Stream output).
     - ``raw_cut`` in ``directed``, on TIDs 0 and 2 (alone on TID 2). ``single_cut`` and ``single_last`` in ``review_cases``, alone and three at once, each bounded in cycles from its last beat.
   * - C1
     - A context read that the window read rule still holds back sits ahead of the copy engine's own reads, which are what would let it go. A copy at position 1,000 with distance 130 and length 100 and an idle engine hangs the lane, its ring fills and ``s_axis_tready`` stays low for every TID.
     - high
     - A held context read waits beside the copy engine's reads and never holds them back. It is dropped when a newer one is handed over, at the object's End and on an abort, and the drain answers when it comes first (plan, Window reads).
     - ``r1_held`` in the lane's unit bench (the three cases of the review, 20 times each, distances 125 to 500). The vector ``r1_held`` in ``review_cases``, with the review's copy and 27 copies at distances 125 to 500 whose context read is held, each reached by an idle copy engine, and whose held reads the run counts (``FIGURE review_held_context_reads``).
   * - C2
     - The plan charged 4 or 5 cycles for every context read, which a read held back by the read rule does not meet.
     - medium
     - The Rate section gives the measured distribution (2 to 17 cycles, mean 3.9 in ``workload2``) and the cycles by cause.
     - ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - C3
     - An uncorrectable copy read aborts the object while a context read is held, and the End waits for the held read for ever.
     - high
     - The End waits only for the window reads already sent, and an abort drops the held context read.
     - The lane's unit bench with uncorrectable reads at reads 1 to 1,000 of ``context_wait``, ``far_copy``, ``workload2``, ``r1_held`` and ``r4_copy``. ``ecc`` in the top bench.
   * - C4
     - A dictionary word, two literals under equal context-map entries, a block switch and a third literal: the third literal takes the word's last bytes from the late dictionary answer instead of the two literals.
     - high
     - Any literal drops the awaited answer. With one literal between, the drain gives the context (plan, Lane pipeline).
     - ``r4_copy`` and ``r4_raw`` in the lane's unit bench. The vectors ``r4_copy``, ``r4_raw`` and ``r4_dict`` in ``review_cases``, with one, two or three literals before the switch. The words of ``r4_dict`` take their context from the suffix, the response or both. ``late_words`` in ``review_cases``, whose answers come after the literals behind each word, counted by the run (``FIGURE review_late_word_answers``).
   * - C5
     - Two dictionary references in a row. If ``dreq_busy`` fell at the response, the second response would overwrite the first before the copy engine used it.
     - high
     - ``dreq_busy`` falls only when the copy engine frees the buffer, so a second word waits until the first is written out.
     - Assertion ``release_when_ready`` in the dictionary port. ``dict_words`` and the 552 and 530 words of ``workload2`` and ``workload3``. ``c5_words`` in ``review_cases``, with two words right behind each of ten copies of 1,000 to 2,000 bytes, three behind one of them and a literal between the two behind another.
   * - C6
     - A legal header longer than the ring (257 ring words or more) appeared to requeue the lane for ever and stop every TID.
     - high
     - None needed. The parser counts the words that it has asked for from the header's first word and ends the object with FALLBACK when it needs the 257th, as R2 states.
     - ``long_header`` (321 words, FALLBACK), ``long_header_fits`` (252 words) and ``ring_256`` in the parser's unit bench. In ``review_cases``, ``header_256``, whose header ends on the last bit of ring word 255 and which must decode, and ``header_257``, one bit longer, which must end with FALLBACK. In ``ring_order``, ``header_offset_256`` and ``header_offset_257``, the same for a later header that starts inside a ring word.
   * - C7
     - The projected header cycles assumed one table write a cycle, which the table wrappers' read-modify-write cannot give.
     - medium
     - The Rate section gives the measured header cycles (6,560 and 7,036 for the quality-11 objects).
     - The parser's unit bench (plan, Rate).
   * - C8
     - The allowance for the context reads left out the other waits of a quality-11 object.
     - medium
     - The Rate section counts every wait by cause from the lane's unit bench.
     - ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - C9
     - The Rate section kept the old costs beside the new ones.
     - low
     - The section gives one set of measured costs.
     - None needed.
   * - C10
     - The changed plan still misses the workload rate: about 4.3 bytes a cycle projected against 6.
     - high
     - None. The integrated bench measures 4.64 bytes a cycle. The context reads' window round trip sets the gap (plan, Rate), and the target stands as an open item.
     - ``FIGURE workload_bytes_per_cycle`` in ``workload``.
   * - T1
     - An uncorrectable read in the last copy of an object, after the decoder has gone on past an empty object to the next. The copy engine names the aborted object by its parity bit alone, which the object two on shares, so the decoder ends that object with ECC_ERROR although none of its reads failed.
     - medium
     - The decoder takes an abort as its own only while no End is pending (``ends_pending`` of 0). The copy engine holds the abort until the aborted object's End is sent, so a pending End always belongs to that object or a later one, however far ahead the decoder runs. The parity bit of the commands and ``ecc_abort_parity`` were removed.
     - ``abort_two_ahead``, a run outside the twelve of sign-off. Before the fix ``small_q5`` ended with ECC_ERROR after 28 bytes.
   * - T2
     - A dictionary response longer than its word, for a word that leaves the literal context to its response. The lane takes the context bytes from the last two bytes of the response, so the literals after the word decode with the wrong context, where the Interface says only that the extra bytes are dropped.
     - medium
     - The decoder sends the word's byte count with the request (``dreq_size``), and the dictionary port takes ``drsp_tail`` from the word's last two bytes, found in the response by that count. The extra bytes of a longer response are now dropped from the literal context as they are from the output, and a compliant response gives the same bytes in the same cycle as before.
     - ``long_responses``, a run outside the twelve of sign-off, with ``small_q11`` and every answer longer than its word. Before the fix it made a request that no case holds, and ``workload2`` on its own failed at its byte 63.
   * - T3
     - A last compressed meta-block whose last byte has a fill bit set ended with OK, against RFC 7932 section 9.3.
     - medium
     - The decoder checks the bits from its last command's end, or from the position after a final word, to the byte boundary, from a flag registered with the reader's window.
     - ``fill_ones``, ``fill_literal``, ``fill_copy`` and ``fill_word`` in ``review_cases``, with zero-fill controls.
   * - T4
     - A code-length repeat past the alphabet of an insert-and-copy code reached the row assembler, whose ``rows_fit`` assertion fired on a corrupt stream.
     - low
     - The group that raises the error is dropped before the row assembler and the counts.
     - ``command_overrun``, ``literal_overrun`` and ``distance_overrun`` in ``review_cases``.
   * - T5
     - A long copy left the block at 32 bytes every 9 cycles, and 3.2 bytes a cycle a lane with four lanes, against the copy engine's 4.
     - medium
     - The packer gathers the next beat's first word while its beat is shown, and the merge picks a lane whose beat finishes in the same cycle (plan, Output credits and Output merge).
     - The copy-rate check at the end of ``directed``.
   * - T6
     - An object cut where a meta-block ends at the end of its last beat set the ring base past the word flagged last, so the lane parsed the next object as this one's header and hung.
     - high
     - Dispatch ends such an object with CORRUPT and lets the ring discard its words by its own step, so the list of TLAST words stays right.
     - ``cut_raw_end``, ``cut_compressed_end``, ``cut_metadata_empty``, ``cut_metadata_header`` and ``cut_short``, each followed by ``cut_next``, in ``review_cases``.
   * - T7
     - The lane's fault checks counted a pointer entry's pool base as extra bits, so a valid distance or insert-and-copy symbol read through a pointer near the end of the object gave CORRUPT.
     - high
     - Extra bits are counted for leaves only.
     - ``distance_pointer_end``, ``distance_pointer_literals`` and ``command_pointer_end`` in ``review_cases``.
   * - T8
     - The ports took a transfer on the fourth edge after a reset fell, because their registers clear only on that edge.
     - medium
     - Each ready and valid output is gated by its unit's reset register (plan, Clocks, resets and modes).
     - The port checks of every run from the fourth edge, and the probes at the end of ``reset_core``, ``reset_lite`` and ``reset_both``.

Weaknesses of the tests
-----------------------

The following weaknesses were found while the top-level vectors of ``review_cases`` were written. Later bench work closed the first three and shortened the list of survivors. None of them is a fault of the design.

- The top bench counts both hazards of ``review_cases`` in two lower bounds (plan, Verification). ``r1_held`` and ``late_words`` run alone on lanes 0 and 2 for this, and ``review_cases`` fails when either count is zero. Run bench-2 counted 28 of the 28 held context reads of ``r1_held`` (C1) and 23 of the 24 late word answers of ``late_words`` (C4). The hazards that ``r4_copy``, ``r4_raw``, ``r4_dict`` and ``c5_words`` reach are not counted, because their lanes run together and the bench cannot tell whose request it sees. With answers 1 to 40 cycles late, ``r4_dict`` alone gave 1 of 15 in a simulation, since the decoder stops at the next word well before the ring word that would show the literal was taken.
- The bench's stall limit now follows from the longest parse of a legal header, 48,015 cycles at the accepted bounds (plan, Header parse time), and ``heavy_header``, which takes 33,528, decodes in ``ring_order``. With the old limit of 20,000 cycles ``ring_order`` failed on it.
- ``header_offset_256`` and ``header_offset_257`` test a later meta-block header at the ring's length counted from a word offset. The model counted the header in bits from its first bit and gave OK for ``header_offset_257``, where the Interface and the design give FALLBACK after the first meta-block's 20 bytes. The model was wrong and now counts from the start of the ring word that holds the header's first bit.
- The twelve bench runs took 27.6 s together in run bench-2, against the 40 s of sign-off's limit. With ``switch_deep`` and the last part of ``review_cases`` they took 35.3 s in the top's recorded run of release-5, on a loaded machine, and 26.2 s in a bench check on a quieter one before that last part (about 0.6 s). They took 33.7 s in the top's recorded run of release-6. The margin to the limit depends on the load, and no run was shortened to widen it.
- The top's survivors of the mutant draw of run top-signoff-4 were traced through the RTL. ``repeat_past_zero`` catches the length loop's ``value != 0`` held at 1 (control draw). Five of the others cannot be seen at the ports, by the reasoning below, and none was proved by a tool. The context map's start on a builder fallback is always followed by the abort in ``S_END``, which clears the map before it writes. ``slot`` of lane 0's block switch only feeds a compare with an even symbol count, so its bit 0 never matters. ``gathered >= 4`` of lane 3's packer reads bit 2 alone. Lane 2's table merge moves the count-down of ``left`` by one cycle, and it is equal at every check since no write lands while the table is busy. The bay's stray write to queue entry 1 during a pop hits only an entry that is invalid or rewritten with the same value. Bit 9 of dispatch's ``base_word`` needs ``mb_done`` while the lane parses, which its registered job cannot give, and no bench run reached that branch. The bit window's ``slot_full[0]`` held at 1 in ``head_dry`` was not settled: it differs only when slot 0 is dry and not full while it is the read slot, and one order of checkpoint, advance and speculation was not ruled out.
- Of the lane's survivors of run lane-signoff-3, the dictionary port's ``fill`` bit 1 needs a response beat shorter than 8 bytes before the last, which the bench's stand-in never sends, and ``job_position`` only feeds the done position of an end job, which dispatch ignores.
- Of the lane's survivors of run lane-signoff-5 that an input sequence might show, the copy engine's ``object_parity`` held at 0 is caught by the abort of ``tail_copy`` at the end of ``ecc``: the next object, of parity 0, then takes the abort as its own. The dictionary port's word address with bit 2 inverted is the spill of byte 5 into word 3, which goes to word 7 and is lost. Only a beat of fewer than 8 bytes before the last spills, which the Interface does not allow, so no legal input shows it. A stand-in whose first beat holds 6 bytes catches it in ``directed``, since the port packs short beats densely, but the Interface does not promise that packing. The longer answers of ``review_cases`` catch the same inversion in the direct writes to words 4 and 5, which a compliant answer of at most 37 bytes never reaches. The other four cannot change an output, by the reasoning below, which no tool has proved. The decoder's ``ev_free`` held at 1 in the capture of ``ev_low`` only lets ``ev_low`` follow the table while a distance event waits. A distance event never waits: it loads only when the event register is free, which needs the command event before it accepted with no command pending, and only an accepted copy makes a command, so it is accepted in the next cycle unless a fault or an abort cancels it. ``direct_issue`` without ``!abort`` needs a context request while the copy engine aborts. In the aborted object the decoder's ``abort_match`` keeps every command back, and in any later object ``ends_pending`` counts the aborted object's End, which goes out in the cycle before the abort falls. Bit 24 of ``read_pair`` feeds only the headroom of the assertion ``window_read_clearance``, since the read address is bits 10:0 and the count carries only upward. ``plan_quiet`` of an End held at 0 outside an abort lets an End go with a window read in flight. Only context reads can be, and one goes out either at its handover, before its copy is taken, or in the first free slot after the read rule allows it, at least 45 bytes before its copy's last byte, so it returns in 3 or 4 cycles while the End is still behind the copy.

- The lane fix of row T1 removed ``object_parity``, so that survivor is gone. On the fixed RTL the lane's draw at the present seed leaves ``fill`` bit 1 and the word address of the dictionary port and ``job_position`` in the full draw (27 of 30 caught), and ``read_pair``, ``plan_quiet`` and ``ev_free`` in the control draw (17 of 20), in a mutant check of commit 4a3b9f0 outside any release run. Release-5 gave the same survivors and counts at both levels' default draws but one: the top's table merge mutant of the control draw falls to ``switch_deep`` (top 26 of 30 and 18 of 20, lane 27 of 30 and 17 of 20). Release-6, made from the same RTL and bench, gave the same, but in lane-signoff-8 sign-off's own equivalence proof settled ``ev_free`` within its time of about a minute and a redrawn mutant was caught (18 of 20). In lane-release-6 that proof did not finish in time (17 of 20).

- The cases of rows T3 to T8 were written from the Interface and RFC 7932 and seen to fail on the RTL before the mends. Some limits remain. The fill flag relies on the symbol stage waiting at least one cycle before an object ends on the flag, which the assertion ``fill_settled`` checks in simulation only, at every end that the flag decides (one with no fault and no ECC abort in that cycle). Dispatch's check of a new ring base takes a base equal to the old one as no move, so a move of exactly 256 words would pass it. No path moves the base that far, because a lane's read frees the ring up to the word before it, and a ring assertion would fire if one did. The packer takes up one cycle of port wait a beat, so with four lanes and a port ready 60% of the time each lane gets about 3.5 bytes a cycle. The copy-rate check allows a first or last beat 3 cycles more when four lanes copy together, and measures distance 16,000 only with one lane and distance 124 only with four. For a cut object, the bench checks that its bytes are a prefix of the reference decoder's, as the Interface allows, not that all of them come out.
- The top's control draw of run top-signoff-10 left the packer's ``flush_status`` register written on every cycle. With the mutant, a flush that waits behind a full beat takes the status bits of the next queued transfer, so it shows in the status of the last beat of an object that ends just after a full beat with the port stalled. ``flush_end_2_3``, ``flush_end_3_2`` and ``flush_end_3_3`` at the end of ``backpressure`` are such objects, and with the mutant applied by hand to each lane's packer in turn that run failed on the last beat's status. Sign-off's mutant check now catches it (19 of 20 in the top's control draw, in the CI of commit 56410fd and in run top-signoff-11). The case depends on the lane's timing: the copy before the tail must take at least seven transfers, and the port is held for 12,000 cycles because the next object's first transfer was queued about 5,800 cycles into the hold.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The survivors that the review held unreachable are checked by the proofs in ``tests/proofs`` (``make proofs``, and ``make proofs-controls`` for their controls). Each compares a module with a copy that carries the mutant, with every output compared in every cycle after a reset, both copies starting from one arbitrary state and sharing each macro, whose contents are not modelled. ``parser_window_start`` instead proves a property of one copy of the parser, assumption A below, and ``parser_head_dry_reset`` checks the reset cycle alone. Each proof was also run on a control mutant of the same module that changes an output, and every control gave a counterexample in run proofs-2. Times are from ``tests/proofs/run_proofs.py -j 4`` at commit 46293f1 of the proofs, and for the two lane proofs again on the fixed RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Assumption
     - Verdict
   * - Dictionary port ``fill[1]``
     - ``dict_port_fill``
     - every beat but the last holds 8 bytes (Interface)
     - proved, 18.8 s on the fixed RTL
   * - Decoder ``job_position`` bit 4
     - ``decoder_job_position``, ``dispatch_done_position``
     - J for the dispatch half
     - proved, 101.5 s on the fixed RTL and 8.9 s
   * - Context map start on a builder fallback
     - ``parser_context_map``
     - none
     - undecided after 180 s, and after 1,500 s
   * - Bit window ``head_dry``
     - ``window_loop_head_dry``, ``parser_window_start``, ``parser_head_dry_reset``
     - A, proved by ``parser_window_start``
     - proved, 17.2 s, 4.4 s and 90.6 s (run proofs-2), with their composition argued. ``parser_head_dry`` over the whole parser is undecided
   * - Block switch ``slot_zero[0]``
     - ``block_switch_slot``
     - none
     - proved, 40.6 s
   * - Packer ``gathered[1]``
     - ``out_packer_gathered``
     - none
     - proved, 3.1 s
   * - Table merge
     - ``table_merge``
     - none
     - counterexample at step 3; caught by ``switch_deep``
   * - Bay ``queue_addr``
     - ``window_bay_queue``
     - none
     - proved, 2.2 s
   * - Dispatch ``base_word`` bit 9
     - ``dispatch_base_word``
     - J
     - proved, 5.2 s

Assumption J is that the parser answers each grant once and that a lane reports a job done only after the parser's job result for that lane. It is not proved.

Assumption A is that the parser starts the bit window only outside a length loop, in every cycle after the reset cycle. ``parser_window_start`` proves it over the whole parser by induction of depth 2 in the SMT solver (4.4 s in run proofs-2), where PDR had been undecided after 180 s (run proofs-1). The window is started only in ``S_IDLE`` on a grant and in ``S_SEEK``, and the length loop speculates only in its loop phase. That phase is entered from ``S_LOOP_WAIT`` and from the skip before a replay, and a job ended inside it always aborts, which resets the loop. The property alone is not inductive (its induction fails in 6 s, run proofs-2), so five helper invariants are asserted and proved with it.

.. list-table::
   :header-rows: 1

   * - Helper invariant
     - Reason
   * - the loop phase is held only in ``S_SKIP``, ``S_LOOP``, ``S_END`` or ``S_SEND``
     - the phase starts in ``S_LOOP_WAIT`` or ``S_SKIP`` on the way to ``S_LOOP``, which leaves it only for ``S_END``
   * - in ``S_SKIP`` the loop phase is held only with ``resume_replay`` set
     - the skip starts the loop only for a replay, and then goes on to ``S_LOOP``
   * - in ``S_SKIP`` ``resume_map`` and ``resume_replay`` are never both set
     - ``S_SEEK`` sets them from one bit, and ``S_IDLE`` clears both
   * - in ``S_END`` the loop phase is held only with a status other than OK
     - an end from the skip or the loop is a requeue, a fallback or corrupt
   * - in ``S_SEND`` the loop phase is held only while ``aborting`` is set
     - such an end aborts in the first cycle of ``S_SEND``

The control of ``parser_window_start`` lets the loop speculate while idle as well, and gives a counterexample at step 1 in 4.1 s. With the helpers left out, the same control fails the property itself at step 1.

With A proved, the ``head_dry`` survivor is settled by three proofs together, and the bit window's open order with it. In the reset cycle the two parsers' ``head_dry`` can differ from an arbitrary start state. ``parser_head_dry_reset`` shows that every register of the two parsers (2,862 flip-flop bits) still holds one value in the second cycle. From there on ``window_loop_head_dry`` applies. It leaves free every input that the parser drives into the window and the loop, shares each of them between the two copies, compares every output of both, and assumes A from the second cycle on. ``head_dry`` is only an output of the window, so both copies of the window and loop take the same state from the reset cycle, and that proof's start covers every state that the parser holds after it. The rest of the parser is the same logic in both copies, in one state and with no combinational loop (the SCC pass of ``parser_head_dry_reset`` finds none), so equal window and loop outputs give equal parser outputs. For this, A must hold for the original copy's own ``speculate`` in every cycle after the reset cycle, from any start state and for any inputs of the parser, which is what ``parser_window_start`` proves. The composition of the three proofs is argued here and not checked by a tool. The whole-parser proof ``parser_head_dry`` is still undecided after 180 s. Without A the window and length loop give a counterexample: the window is started in the cycle that the loop fires a group, the checkpoint keeps slot 1 of the old window while the start resets both pointers to slot 0, a dry answer lands in slot 0, and the group's advance then frees slot 0 while it is the read slot.

The table merge mutant steps ``word`` as well as ``left``, so each later word of a fill is written with the previous word's other fields, and the proof gives a counterexample at the table's ports. The four fields of a word hold entries of different trees of the table (the write's slot), so a stream needs several trees in one table to show it. ``switch_deep`` has such tables, and sign-off's draw in release-5 catches the mutant in ``directed``. The review's earlier reasoning for it, that ``left`` is equal at every check, was wrong, because it left ``word`` out. A proof with the mutant in ``left`` alone, as sign-off's report names the logic, was proved for a time, but it modelled another mutant than the one that sign-off draws, and it was taken back. A proved survivor still counts as a survivor in sign-off's figures.

``parser_context_map`` is still undecided. Its mutant starts the context map only in the cycle that the front state machine first sees a builder fallback. The job then ends, and the abort two cycles later clears the map's active state, while every map register that the abort leaves is set again by the next start or written before it is next read. The restart can therefore change an output only if the original map would still write a word in those two cycles. The only map that is still written while a later code is read and built is a zero-filled distance map (one distance tree), of up to 32 words. A fallback needs a code whose second-level entries overflow the builder's pool of 512. Map words wait behind every builder write, so the table writes of an earlier code, a simple literal code for example, can hold the map back while an overflowing command code is read, and the race looks reachable at the parser's table port. This was read from the RTL and is neither proved nor shown by a trace. A BMC search from reset for its start (a fallback seen while the map is active and not done) found none within 60 cycles in 400 s (run proofs-2), which says little, since such a trace is far longer. A case that builds the race, or a proof that rules it out, is open.

Draws with seeds 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~

Every case above was written against the draw of sign-off's default seed. The mutant check was then run once with ``--seed 2`` and once with ``--seed 3`` at both levels on commit 431be8a (run seeds-1), and all four full draws fell below sign-off's 85% (lane 25 and 22 of 30, top 24 and 22 of 30), while every control draw met its 70%. The survivors were taken in turn. Two cases were added for them: ``switch_deep`` at the end of ``directed`` (block switches of 32 literal, 4 command and 32 distance types, with switch codes of 1 to 15 bits, literal runs that end inside the meta-block and a first distance count of 8,200), and the last part of ``review_cases`` (a bound of 5,600 cycles from ``context_wait``'s last input beat to its end, which takes 5,048, and cut, whole-ring and dictionary objects on TID 3). Catches were seen in simulations of sign-off's own mutant builds of the two draws. Reasons marked as reasoned were not proved by a tool.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Case, or why none
   * - lane 2, 3
     - literal context, bit 2 of ``p2`` inverted in the compare ``p2 <= 15`` of the signed mode
     - None can exist: bits 7 to 4 alone decide the compare.
   * - lane 2, 14
     - copy engine, ``context_low_bad`` cleared to 1 on a low context answer
     - ``review_cases``, the bound on ``context_wait``
   * - lane 2, 16
     - copy engine, ``plan_quiet`` held at 1 after a residue
     - ``review_cases``, in the check of commit b7b1cf0, although no part of it was written for this mutant and the review had taken it for the default draw's ``plan_quiet``
   * - lane 2, 18
     - bit reader, bit 94 of ``wide_code`` inverted in the shift
     - Reasoned: the bit reaches the window only after a command with 25 or more extra bits, and the next symbol reads only window bits 0 to 30, which are refilled from the word pair in that cycle.
   * - lane 2, 21, lane 3, 21, top 2, 21, top 3, 3
     - dictionary port, spill of a short beat (a word address bit, ``placed_mask``, the word compare)
     - Each needs a response beat shorter than 8 bytes before the last, which the Interface forbids (as the default draw's word address).
   * - lane 2, 91
     - decoder, ``expect_window`` held at 0
     - ``review_cases``, the bound on ``context_wait``
   * - lane 2, 92
     - decoder, ``stage == CS_WORD`` held at 0 in ``cancel_now``
     - ``review_cases``, ``word_end_wait`` with a double error in its far copy, read while its last word waits for the word before it to go out. The mutant sends that word to the dictionary port after the abort, and the bench counts the request.
   * - lane 2, 95
     - decoder, ``hold_requests`` held at 0
     - ``review_cases``, ``word_end_wait``: its first meta-block ends in the last bit of a ring word on a word whose transform lengthens it. The read-ahead past the end enters the next ring word while the word waits, the mutant asks for the word after that, which frees the ring word holding the end, and the ring's base check fails when the lane answers with that position.
   * - lane 2, 96
     - copy engine, bit 18 of ``read_pair`` inverted in the count
     - Reasoned as for bit 24 above: the read address is bits 10 to 0 and the count carries only upward.
   * - lane 2, 97
     - block switch, the write of a block count held at 0
     - ``switch_deep``
   * - lane 3, 13
     - table 0's macro enable held at 1
     - Reasoned: the extra reads come only while the decoder is idle or copies an uncompressed block, and no output takes them.
   * - lane 3, 14
     - decoder, bit 13 of the first distance count held at 0
     - ``switch_deep``
   * - lane 3, 16
     - block switch, bit 11 of ``distance`` held at 0 in ``hit_zero``
     - Reasoned: for a complete code the distance from a length's first code is at most 34, and the parser refuses incomplete codes.
   * - lane 3, 23, top 3, 14
     - block switch, ``code_counts`` of one length held at 0 in ``single``
     - Reasoned: ``single`` changes only for a code whose codewords all have one length of 10 or 12 bits, which no complete code of at most 34 symbols has. The element order of the array in the netlist was read, not proved.
   * - lane 3, 26
     - decoder, ``symbol_release`` on a word that ends the object
     - Reasoned: ``cancel_now`` is set in the same cycle, and ``symbol_halt`` overrides the release.
   * - lane 3, 27
     - block switch, bit 1 of ``symbol_zero`` held at 0
     - ``switch_deep``
   * - lane 3, 28
     - decoder, address bit 0 of the second context mode word held at 1
     - Seen only at the lane's ports: the parser writes the mode words in order while the lane waits, so word 1 overwrites the copy before any read, and with 8 literal types or fewer a higher type is a switch fault.
   * - lane 3, 102
     - block switch, the block compare inverted in the count write
     - ``switch_deep``
   * - lane 3, 106
     - decoder, bit 8 of ``literal_count`` held at 0 while switch extra bits wait
     - ``review_cases``, ``switch_stall``. The mutant acts only while a command or distance switch waits for its count's extra bits with fewer than 70 bits in hand and a literal count of 256 to 511 runs. The case's command count code ends at bit 58 of a ring word while 325 literals of the first block are left, and the bench holds the input after that ring word, so the literal switch comes 256 literals early.
   * - top 2, 4
     - dispatch, the ``PARSING`` match of ``done_early_end_next``
     - Reasoned: the early end is read only when a lane's ``mb_done`` comes while dispatch is in PARSING. The parser raises the job and its result in the same cycle, so dispatch is in JOB before the job has passed the port registers into the lane, and the decoder leaves idle only on a job and answers it with one ``mb_done``. The mutant passes ``review_cases`` with the same cycles.
   * - top 2, 108, top 3, 21
     - dispatch, the ``RESULT_METADATA`` and ``PARSING`` matches of ``base_set`` (lanes 1 and 3)
     - ``review_cases``, ``metadata_overrun`` on every TID. Its metadata header ends one ring word before the metadata's data starts, so with the base not set on the result the skip looks for the object's last word one word late, runs 4 bytes into ``overrun_next`` and reads its byte 4 as an empty last meta-block. The object then ends OK in place of CORRUPT.
   * - top 2, 7
     - dictionary arbiter, bit 6 of the drain count held at 1
     - Reasoned: the count then runs from 65 to 127 and 64, the same 64 steps.
   * - top 2, 9
     - lane 3's block switch, the length compare of its count
     - ``switch_deep``
   * - top 2, 15
     - lane 3's packer, bit 1 of ``flush_status`` held at 0
     - ``review_cases``, ``corrupt_carry`` on TID 3. Its last three literals and the CORRUPT end reach the copy engine while a copy of 400 bytes still goes out, so the end carries the literals, and with two bytes carried in the packer the end takes the packer's second cycle. An ECC_ERROR end never carries bytes, because the copy engine drops its residue on an abort.
   * - top 2, 18
     - ring 3, bit 1 of the request address inverted in ``lane_at_base``
     - ``review_cases``, the TID 3 objects
   * - top 2, 92, top 3, 94
     - lane 2's block switch, the block compare of the symbol write held at 0 and at 1
     - ``switch_deep``
   * - top 2, 98
     - length loop, ``staged_valid`` held at 1 in ``new_run_value``
     - Reasoned: the staged value differs from the run value only after a spill, and no group is taken until that run ends.
   * - top 3, 10
     - lane 1's distance decode, ``word_bits == 0`` held at 0
     - Reasoned: a word length outside 4 to 24 is a fault before the word stage.
   * - top 3, 12
     - ring 3, ``rsp_last`` held at 0
     - ``review_cases``, the cut header on TID 3
   * - top 3, 25
     - output merge, a lane's beat held invalid in ``found``
     - Reasoned: only the turn between two lanes that both hold a beat changes, and the bench checks each stream's bytes, not the order of beats between streams.
   * - top 3, 100
     - lane 1's packer, the reset value of ``flush_pending``
     - The reset value is already 0.
   * - top 3, 13
     - parser, the list term of ``outputs_idle`` held at 1
     - Reasoned: the term is read only by the send. The list is loaded only when empty and never in the state before the send, which is entered only from the end state, so queued entries at the send always come with a table write granted in the cycle before or still waiting, and those writes drop only on reset, abort (which clears the list on the same edge) or a code start, which the end and send states never make. The mutant passes ``review_cases`` with the same cycles.
   * - top 3, 24
     - dictionary arbiter, bit 0 of ``older[1]`` inverted
     - ``review_cases``, the order rounds. No byte of a stream can change, only which of lanes 0 and 1 is sent first when both wait, because the order buffer returns each response to its own lane. The rounds hold lane 2's request at the port while lane 1's and then lane 0's are made 1,000 cycles apart. With the mutant, ``older[1][0]`` turns over in each cycle in which lane 1 makes no request, so at every other release lane 0 counts as oldest and its request leaves first. The two rounds release one cycle apart for this. The run fails in the first round with the mutant applied by hand to a copy of the RTL, and in the second in sign-off's mutant build and in sign-off's check of the draw (run seeds-2).
   * - top 3, 105
     - bit window, ``outstanding`` held at 0 in ``at_limit``
     - ``review_cases``, ``header_256_replay`` on TID 2. Its last complex code sends the window back to ring word 255 for the second pass while that word's read is still out, and the mutant then takes the empty window for the ring's limit and ends the header with FALLBACK.
   * - top 3, 99
     - lane 1's ``command_invalid``, a first-level pointer of length 0 no longer refused
     - Reasoned: the code builder writes first-level pointers with lengths 1 to 8 alone (the group lengths 8 to 15 less 7), and the parser sends the job only once every table write has ended, so each first-level word that the decoder reads in its command type's field is a leaf or such a pointer. A pointer read from the pool is refused by its own term.
   * - top 3, 107
     - lane 0's ``switch_fault``, the check of a block type against NBLTYPES held at 0
     - Reasoned: a type code has NBLTYPES + 2 symbols, the parser refuses a simple code's symbol outside the alphabet and a complex code whose lengths run past it, so every decoded type is below NBLTYPES, and symbols 0 and 1 give a type below it too.

The mutant checks of both draws at commit b7b1cf0 (run seeds-1) confirm that the new cases catch 12 of the 42 survivors, the 11 they were written for and lane 2's number 16. Twelve remain open, five of them not traced and seven traced only in part, and the other 18 are reasoned, need a beat that the Interface forbids, or cannot change the result. The seed 2 draws now meet both bars at both levels. The seed 3 full draws still miss them (lane 24 and top 23 of 30). The caught counts of the two draws on the bench with these cases are in run seeds-1.

After release 1.3, cases at the end of ``review_cases`` took up the survivors that stayed open: the decoder waits (``word_end_wait``, ``switch_stall`` and ``corrupt_carry``) for lane 2 numbers 92 and 95, lane 3 number 106 and top 2 number 15, the overrun objects and ``header_256_replay`` for top 2 number 108 and top 3 numbers 21 and 105, and the order rounds for top 3 number 24. Each was first seen to fail ``review_cases`` with its mutant applied by hand to a copy of the RTL and in sign-off's mutant build of its draw rebuilt with the bench, and those builds pass the run with no mutant selected. Sign-off's mutant check then caught every one of the eight in its draw (run seeds-2): seed 2 gives lane 27 of 30 and 19 of 20 and top 27 of 30 and 19 of 20, and seed 3 lane 24 of 30 and 20 of 20 and top 25 of 30 and 17 of 20, so both seed 3 full draws still miss the bar. The order rounds check the order of dictionary requests only where the bench sets it, because the bench cannot see when a lane makes its request. Top 3 numbers 99 and 107 are reasoned above and no case can reach them, and top 2 number 4 and top 3 number 13 are reasoned from the RTL, not proved. No survivor of the two draws is left untraced.
