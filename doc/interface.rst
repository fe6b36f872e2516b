Coconut-INE interface specification
===================================

This is what the block's users see at its ports and registers. It is complete enough to verify the block from, and the testbench is written from it. The numerics behind the data fields are in the Coconut-INE plan and specification, section Numerics.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - register clock, 60 MHz, rising on every other rising edge of clk, within 150 ps of it
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the clk domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the axi_clk domain, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk / axi_clk
     - south
     - scan chains. scan_out carries the last flip-flop of each chain, so it also toggles in functional mode, where its value is not specified
   * - ``eq_valid``, ``eq_data``
     - in
     - 1, 32
     - clk
     - west
     - equalized sample {g[7:0], Q[11:0], I[11:0]}
   * - ``eq_ready``
     - out
     - 1
     - clk
     - west
     - sample accepted where valid and ready are high at a rising edge
   * - ``dec_in_valid``, ``dec_in_data``
     - in
     - 1, 140
     - clk
     - east
     - ch[k] in [6k+5:6k] and ap[k] in [60+8k+7:60+8k], k = 0 to 9
   * - ``dec_in_ready``
     - out
     - 1
     - clk
     - east
     - decoder tone accepted
   * - ``dec_out_valid``, ``dec_out_data``
     - out
     - 1, 64
     - clk
     - east
     - rescaled LLR out[k] in [6k+5:6k], posterior p[7:4] in [63:60]
   * - ``dec_out_ready``
     - in
     - 1
     - clk
     - east
     - decoder takes the output
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - 16-bit address, 32-bit data
     - axi_clk
     - north
     - AXI4-Lite slave without PROT signals
   * - ``irq``
     - out
     - 1
     - axi_clk
     - north
     - interrupt, active high, level

Every output comes straight from a register. The valid/ready ports follow the usual rules: a source holds valid and data until the transfer, and ready may depend on nothing that the source drives in the same cycle.

Streams
-------

The equalizer sends each symbol's tones 0 to 895 in order. The block stores them in the fill bank and counts them, so a symbol starts on the first transfer after the previous symbol's 896th. ``eq_ready`` is low while both banks hold a symbol, while the clk domain is in reset or initialising, and while CTRL.run is 0. It is also low for up to four cycles after each symbol's 896th sample, while the sequencer marks the bank full and swaps the banks.

The decoder sends tones 0 to 895 in order, four passes per symbol, 3,584 transfers in all. Each transfer returns one ``dec_out`` transfer for the same tone, in order. Without back-pressure the output follows the input by exactly 17 cycles. ``dec_in_ready`` is low between symbols until the next symbol's first 16 tones have been prefetched, while the output is stopped by ``dec_out_ready``, while the clk domain is in reset or initialising, and while CTRL.run is 0. A transfer that is already inside the block always completes.

A symbol becomes available at the later of the clk edge that takes its 896th sample and the edge at which the previous symbol's parameter update is written. With CTRL.run set, ``dec_in_ready`` rises for its first tone 36 clk edges after that. Back-pressure on the previous symbol's last outputs can hold it low longer, until at most two clk edges after the first edge at which ``dec_out_ready`` is high again, if it stays high.

After back-pressure, with ``dec_out_ready`` held high from the first clk edge at which it is high again, the outputs waiting in the block follow on consecutive edges from that edge on. The chain stands still until they have left, so the next tone inside reaches ``dec_out`` at most 19 clk edges after that edge.

The prefetch reads at most 16 tones ahead of the last tone taken by ``dec_in``. At full rate it asks for tone n + 16 at the edge that takes tone n + 8, and while the decoder pauses it goes on until it is 16 tones ahead.

Registers
---------

Register accesses are 32 bits wide and WSTRB selects the bytes written. Offsets below 0x8000 that the table does not name, including any offset with bits [1:0] set, read as 0 and answer DECERR, and so do writes to them. A read-only field ignores writes, and a write to STATUS or CONFIG answers OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x0000
     - CTRL
     - [0] run
     - RW
     - 1
     - accept equalizer and decoder transfers
   * -
     -
     - [1] llr_negate
     - RW
     - 0
     - negate the rescaled LLRs, with saturation
   * -
     -
     - [7:4] mu_shift
     - RW
     - 4
     - background variance step, 2^-mu_shift
   * -
     -
     - [23:8], [3:2]
     - RO
     - 0
     - reserved
   * -
     -
     - [31:24]
     - RO
     - 255
     - reserved in the base revision, reads 255. Software preserves these bits by read-modify-write.
   * - 0x0004
     - STATUS
     - [0] ready
     - RO
     - 0
     - clk domain out of reset and initialised
   * -
     -
     - [1] bank_a_full, [2] bank_b_full
     - RO
     - 0
     - the bank holds a symbol, set by the bank's 896th sample and cleared when its symbol's parameter update has been written
   * -
     -
     - [3] read_bank
     - RO
     - 0
     - bank read by the passes (0 = A)
   * -
     -
     - [5:4] pass
     - RO
     - 0
     - current decoder pass minus 1. It moves on with the ``dec_in`` transfer of each pass's tone 895, and reads 0 after the final pass.
   * -
     -
     - [6] update_busy
     - RO
     - 0
     - a group parameter update running
   * -
     -
     - [31:16] symbols
     - RO
     - 0
     - symbols completed since rst_n, modulo 2^16
   * - 0x0008
     - IRQ_STATUS
     - [0] symbol_done, [1] pass_done
     - RW1C
     - 0
     - symbol_done is set when a symbol's parameter update has been written. pass_done is set two or three clk cycles after the decoder takes the output of a pass's tone 895, so under back-pressure symbol_done can come first.
   * - 0x000C
     - IRQ_ENABLE
     - [1:0]
     - RW
     - 0
     - ``irq`` is high while any enabled status bit is set
   * - 0x0010
     - VAR_BG_INIT
     - [23:0]
     - RW
     - 0x000400
     - background variance written to every tone at the initialisation after rst_n. The initialisation writes each parameter word with VAR_BG_INIT as it stands in that word's cycle, so a write or an ``axi_rst_n`` during it reaches only the later words. A write is clamped to [16, 2^24 - 1] after its strobed bytes are merged into the field. Bits [31:24] read 0 and ignore writes.
   * - 0x0014
     - CONFIG
     - [7:0] groups, [15:8] group_size
     - RO
     - NUM_GROUPS, GROUP_SIZE
     - tone grouping
   * - 0x0100 + 8g
     - GROUP_VX[g]
     - [23:0]
     - RW
     - 0x010000
     - impulse variance vx of group g
   * - 0x0104 + 8g
     - GROUP_PROB[g]
     - [7:0] t01, [15:8] t11, [23:16] prior
     - RW, prior RO
     - 8, 128, 8
     - transition probabilities and prior of group g

GROUP_VX and GROUP_PROB exist for g = 0 to NUM_GROUPS - 1. A write of t01 or t11 is clamped to [1, 255], and a write of vx to [16, 2^24 - 1], each after its strobed bytes are merged into the field. Bits [31:24] of both registers read 0 and ignore writes.

A CTRL write takes effect at the axi_clk edge on which ``s_axi_bvalid`` rises for it. A tone taken by ``dec_in`` from that edge on uses the new llr_negate and mu_shift. A tone whose output was taken before it uses the old ones, and a tone inside the block uses either, each field on its own. With run cleared, ``dec_in_ready`` is low from the next clk edge and ``eq_ready`` from the second.

Memory window
-------------

Offsets 0x8000 to 0xBFFF reach the eight macros. Bits [13:11] select the macro (0 sa0, 1 sa1, 2 sb0, 3 sb1, 4 r0, 5 r1, 6 p0, 7 p1) and bits [10:2] the word. Bits [1:0] are ignored, and WSTRB selects the bytes written. Words 448 to 511 exist in each macro but the block does not use them. Offsets from 0xC000 up answer DECERR.

A window access waits for a cycle in which the datapath leaves that macro free, and answers OKAY. A window write reaches its macro at the clk edge on which ``s_axi_bvalid`` rises for it or at the edge before. Software that writes a parameter word keeps vb in [16, 2^24 - 1], because a zero would give the reciprocal no input. The longest wait is one final pass on a parameter macro. While the clk domain is in reset or initialising, a window access answers SLVERR at once, reads return 0, and writes are dropped. An access still waiting when ``rst_n`` is asserted answers SLVERR.

Group parameter reads and writes go to the clk domain in the same way. While the clk domain is in reset or initialising they answer SLVERR at once, and reads return 0. A group is updated in the final pass as soon as its last tone has been written. An access to that group waits while its update runs, so a read returns the value after the update, and a write applies after it and stays.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and write completing on one register in the same axi_clk cycle
     - the read returns the value before the write
   * - AXI read and write both waiting for the window
     - the read is served first
   * - window read and a write of its word, by the datapath or the window
     - The read returns the word as it stands at the end of the clk cycle in which the memory control serves it, the first cycle after the request arrives in which the datapath leaves its macro free. Every write that the memory control takes in that cycle or earlier is in the reply, and no later one. A read that waits across the final-pass write-back or a residual write of its word returns the written value, and one served before the write returns the value before it
   * - window access and the datapath on a sample macro (prefetch read or sample writer write)
     - the datapath takes the cycle. A window write lands in a later free cycle. A window write to a word of the bank being filled is overwritten if the equalizer's write to that word comes later, and stays otherwise
   * - window access and the datapath on a residual macro
     - the datapath's write takes the cycle. The later of the two writes in cycle order stays, so a window write stays at most until that tone's next pass
   * - window write and the final-pass write-back on one parameter word
     - the write-back takes the cycle. The later of the two writes in cycle order stays. Software that needs its value to stay writes while CTRL.run is 0 and STATUS shows no pass running
   * - group parameter write and the parameter update
     - the write waits for the update to finish and then applies
   * - group parameter read during the parameter update
     - waits, and returns the group's value after its update
   * - IRQ_STATUS clear and a new event of the same cause in one cycle
     - the bit stays set
   * - write to CTRL[31:24]
     - ignored, reads 255

Interrupt events come from the clk domain. Each is held for two clk cycles, so axi_clk sees it whatever the phase.

Resets
------

Each reset is asserted asynchronously at the port and acts on its own domain's clock edges, through a synchronizer of two flip-flops. A domain is in reset from the second edge of its clock after its reset port falls to the second edge after it rises. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 clk cycles
     - Clears the datapath, sequencer, sample writer, memory control, parameter update and group registers. Both banks become empty and both streams restart at tone 0 of pass 1, so the equalizer and the decoder must restart with it. Transfers inside the block are lost. Then the parameter macros are initialised for 448 cycles. ``eq_ready``, ``dec_in_ready`` and ``dec_out_valid`` are low from the second clk edge after rst_n falls, and the ready outputs stay low until initialisation ends. With CTRL.run set ``eq_ready`` rises 450 clk edges after the domain leaves reset, so a waiting sample is taken at the 451st (448 cycles of writes and the handshake). The axi_clk domain keeps its registers. STATUS.ready is 0 throughout, and window accesses answer SLVERR. A window write that the memory control granted in the last clk cycle before the domain enters reset is lost and answers SLVERR. One granted in the cycle before that answers OKAY only if an axi_clk edge falls between its acknowledgement and the reset, and SLVERR otherwise. One granted earlier is done and answers OKAY.
   * - ``axi_rst_n``
     - 4 axi_clk cycles
     - Clears the AXI registers to their reset values, IRQ_STATUS and IRQ_ENABLE, and any waiting window or group request. The AXI port is not ready from the second axi_clk edge after axi_rst_n falls. The domain leaves reset at the second edge after the rise, the ready outputs rise at the third, and a request held through the release is taken at the fourth. ``irq`` is low. The clk domain keeps running with the new CTRL values. A window reply whose request has been cleared is dropped, so no stale reply answers the first access after the reset. A window access that the memory control granted in a clk cycle that ends at or before the axi_clk edge at which the domain enters reset is performed, so a write lands and a read leaves the word unchanged, and its reply is dropped unless it was taken before that edge. An access not granted by then is dropped and leaves the word unchanged.

The lengths cover the two-flop synchronizer in each direction, the clearing of every pipeline stage and handshake flag of the domain, and one full axi_clk cycle for the status that the other domain reads. Asserted together, the resets act independently as above.

ECO revision
------------

The ECO revision differs from the base in CTRL[31:24] alone. Every other port, register and timing above holds for both revisions.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x0000
     - CTRL
     - [31:24] threshold
     - RW
     - 255
     - impulse threshold. In the final pass, a tone whose posterior p is strictly greater than the threshold keeps its background variance: its parameter word is written back as ``{p, vb}`` instead of ``{p, vb'}``. At 255 no tone is held and the revision behaves exactly as the base.

Only the background variance is held. Within a symbol, the posterior, the rescaled LLRs, the group accumulators and the group parameters are the same as with a threshold of 255. From the next symbol on they follow the held vb, so they differ from a run at 255. The held vb is the value that the final pass's prefetch read for the tone, which includes a window write made during passes 1 to 3. A window write to that parameter word between the final pass's prefetch read and the write-back is overwritten by the write-back, as in the base.

A threshold below 255 can hold a whole group's background after the noise floor rises several times over, because the group's prior then keeps every posterior above the threshold (plan, section Known weaknesses). Software detects it by a group prior (GROUP_PROB) pinned high while the group's background words in the memory window stop changing, and recovers by writing a threshold of 255 or by rewriting the background words through the window.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - p = 255, threshold 254
     - held
   * - p = 255, threshold 255
     - updated (255 never holds)
   * - p = threshold
     - updated
   * - threshold 0
     - every tone with p of 1 or more is held, tones with p = 0 update
   * - write to CTRL with WSTRB[3] clear
     - the threshold keeps its value
   * - threshold write during a final pass
     - The threshold changes at the axi_clk edge on which ``s_axi_bvalid`` rises for the write. Tones are compared in tone order, each after its ``dec_in`` transfer, so the threshold changes once, in tone order, and every tone whose final-pass transfer is taken after ``s_axi_bvalid`` rises uses the new one. Without back-pressure on ``dec_out_ready`` each tone is compared 14 clk cycles after its ``dec_in`` transfer: with E the clk edge on which ``s_axi_bvalid`` rises, tones taken at E - 14 or earlier use the old threshold and tones taken at E - 13 or later the new one. Back-pressure stops the chain and delays the compare by the cycles that the chain stands still.
   * - ``axi_rst_n`` alone while the datapath runs
     - The threshold returns to 255 at the second axi_clk edge after ``axi_rst_n`` falls, and from then on no tone is held. With E that edge, tones taken at E - 14 or earlier, without back-pressure, use the old threshold. The clk domain keeps running.
   * - ``rst_n`` alone
     - The threshold keeps its value. The write-back pipeline is cleared with the rest of the clk domain, so a tone in flight is neither held nor written.
   * - threshold write while the clk domain is in reset
     - accepted. It applies to the first final pass after the reset.

Low-power revision
------------------

The low-power revision behaves as the base at every port in functional mode, cycle for cycle, and has the base's registers, memory window, request ordering and resets. CTRL[31:24] stays reserved and reads 255, as in the base. Only scan differs: its chains hold the revision's own flops, in another order, with the base's chain lengths.

Memory derivative
-----------------

The memory derivative has the low-power revision's ports, registers, window offsets, resets and functional behaviour, with four 512x64 macros in place of the eight 512x32. Every handshake at the equalizer and decoder ports comes on the low-power revision's cycle, and its output data is the same except where a window write meets an odd tone's held half (first row of the table below) or is granted on another cycle than the low-power revision's across the datapath's access to its word. Window replies may come on other cycles than the low-power revision's, within the same longest wait of one final pass.

The window keeps its eight slots. Slots 0 and 1 are the low and high halves of one word of ``u_sram_sa`` (even tone n in the low half, tone n + 1 in the high half, word n / 2), and so on for slots 2 and 3 (``u_sram_sb``), 4 and 5 (``u_sram_r``), 6 and 7 (``u_sram_p``). A window access reads or writes its half alone.

The datapath reads a word of a sample bank and of the parameter macro on the even tone of each pair, and uses the odd tone's half later from a register. Where the prefetch is 16 tones ahead on an even tone (section Streams), the derivative has therefore read the odd tone after it too, 17 tones ahead. It writes a residual word and, in the final pass, a parameter word whole, when the odd tone of the pair is written, and an even sample with its odd partner if that follows on the next cycle. A window access to an even tone's half whose data is waiting for its partner merges into it or reads it, so the outcomes of section Requests that meet hold, with the exceptions in the table below.

A window read waits for a cycle in which the derivative's 64-bit macro is free, which can come before or after the low-power revision's cycle for the same read. Each design then returns the word as it stood in its own serving cycle (section Requests that meet), so the replies differ where the word is written in between. This happens in the following cases:

- a parameter read offered while a final pass's prefetch runs. The low-power revision serves it in a free cycle of the pass and the derivative after the prefetch ends, up to 872 cycles later and after the word's write-back.
- a read queued behind such a read, which the derivative serves after it. A residual word then holds the final pass's value.
- a read of an odd tone's sample half offered in a one-cycle equalizer gap inside its pair. The derivative writes the even sample alone in the gap and the odd one in the next cycle, so it serves the read after the new sample.

Window writes are granted in the same way, and the later of a window write and the datapath's write of the same half stays (section Requests that meet). In each design a window write reaches its macro at the edge that section Memory window gives, counted from its own ``s_axi_bvalid``. Where the two designs grant a write on either side of the datapath's write or prefetch read of its word, one design keeps the written bytes and the other the datapath's, or the datapath reads the written word in one design only. This happens in the following cases:

- a write to an even tone's residual or sample half offered in the cycle in which the pair before it is written. The low-power revision takes it at once, and the datapath's write of the even tone overwrites it a cycle later. The derivative merges it into the arriving data, so the written bytes stay until the tone's next pass or, for a sample, the bank's next fill, and the datapath uses a sample so merged in every pass of its symbol.
- a parameter write offered while a final pass's prefetch runs, in a cycle in which the low-power revision finds its macro free. The low-power revision takes it at once, so a tone read after it uses the written word in that pass, and the tone's write-back then overwrites it. The derivative takes it after the prefetch, after the tone's read and write-back, so the written word stays and the datapath uses it from the next symbol on.

Both resets act on each design's own grant cycle (section Resets), so a reset just after a write that the designs granted on different cycles can find it done or answered in one design only. After ``rst_n`` the design that granted it first can answer OKAY where the other answers SLVERR, for example for a write to an even residual half first seen in the cycle in which that residual arrives, which the derivative merges at once and the low-power revision grants a cycle later.

The exceptions are:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome in the memory derivative
   * - window write to an odd tone's parameter or sample word that lands after the datapath read the pair's word on the even tone and before the odd tone is used
     - the datapath uses the value read with the even tone in that pass, and the written value from the tone's next read on. Without back-pressure this happens to a write offered in the cycle of the even tone's read. While the decoder holds ``dec_out_ready`` low the prefetch can stand between the two tones, and then a write at any time until the prefetch goes on
   * - ``rst_n`` while an even tone's residual waits for its odd partner
     - the residual word keeps its earlier value for both tones until their next pass. A window write merged into that residual was also written to the word's even half in its grant cycle, so its bytes stay on the earlier value, and it answers as section Resets gives for its grant cycle. Sample banks and parameter words are emptied and initialised by ``rst_n`` as in the base, so nothing else is seen
