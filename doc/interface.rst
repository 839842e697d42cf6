Kithairon-FME interface
=======================

This is what the block shows at its ports and registers. It is written so that a testbench can be built from it alone. The algorithm that turns inputs into results is in the plan (sections Scoring and Decision), and the reference model in ``model/`` follows both. The text describes release 1.2, and section Releases lists what releases 1.0 and 1.1 do differently.

Every stream port is valid/ready on ``clk``. A beat moves in a cycle where valid and ready are both high at the rising edge. Every port is registered inside the block on both sides of the handshake, so ready may depend only on state, never on the same cycle's valid. Bits not named in a format are zero on output and ignored on input. Pixels are 8-bit unsigned, and pixel ``i`` of a 64-bit word sits in bits ``8i+7:8i``, leftmost pixel first. Vectors are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 135 MHz (7.407 ns), pin at the southwest corner
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
   * - ``w_valid``, ``w_ready``, ``w_data[63:0]``, ``w_last``
     - in, out, in, in
     -
     - ``clk``
     - west: candidates and source pixels
   * - ``n_valid``, ``n_ready``, ``n_addr[9:0]``, ``n_data[63:0]``, ``n_last``
     - in, out, in, in, in
     -
     - ``clk``
     - north: reference window fill
   * - ``e_valid``, ``e_ready``, ``e_data[63:0]``, ``e_last``
     - out, in, out, out
     -
     - ``clk``
     - east: results
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     -
     - ``pclk``
     - APB requester side
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - ``pclk``
     - APB completer side
   * - ``mt_en``, ``mt_sel[2:0]``, ``mt_addr[7:0]``, ``mt_wdata[63:0]``, ``mt_wen``, ``mt_ren``
     - in
     -
     - ``clk``
     - SRAM test access
   * - ``mt_ready``, ``mt_rdata[63:0]``
     - out
     -
     - ``clk``
     - SRAM test status and read data
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
     -
     - scan control and chain inputs (0 in functional use)
   * - ``scan_out[7:0]``
     - out
     -
     -
     - chain outputs (0 in the RTL, driven once chains are stitched)

West packet
-----------

One packet carries one macroblock pair, 109 beats, with ``w_last`` on beat 108 and on no other.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - ``63:48``
     - header code, ``16'h4B46``
   * -
     - ``15:0``
     - pair number
   * - 1 + 2c
     - ``11:0``
     - candidate c integer vector x, full samples, signed
   * -
     - ``27:16``
     - candidate c integer vector y, full samples (frame or field lines), signed
   * -
     - ``49:32``
     - candidate c integer-position SATD, unsigned
   * - 2 + 2c
     - ``13:0``
     - candidate c predictor x, quarter samples, signed
   * -
     - ``29:16``
     - candidate c predictor y, quarter samples, signed
   * - 13 .. 76
     - all
     - luma, line y (0 to 31) in beats 13 + 2y (pixels 0 to 7) and 14 + 2y (pixels 8 to 15)
   * - 77 .. 92
     - all
     - Cb, line y (0 to 15) in beat 77 + y
   * - 93 .. 108
     - all
     - Cr, line y (0 to 15) in beat 93 + y

Integer vector components lie in -2047 to 2047, so that a refined vector always fits 14 bits. Candidates c = 0 to 5 are frame top, frame bottom, top field same parity, top field opposite parity, bottom field same parity and bottom field opposite parity. Source lines are frame lines of the pair: luma lines 0 to 15 are the top frame macroblock, and even lines are the top field.

Every run of beats that ends with ``w_last`` is one packet. A packet is well formed when beat 0 has the header code and ``w_last`` comes on beat 108 exactly. Any other packet is discarded whole, its pair number is not used, and ``WEST_DROPS`` counts it once at its ``w_last``. A well-formed packet is complete at its ``w_last``, and only then does its pair number count. Pixel data that happens to hold the header code cannot pass as a header, because the length check fails.

North window fill
-----------------

A fill is one header beat, then 636 data beats, with ``n_last`` on the last data beat and on no other.

.. list-table::
   :header-rows: 1

   * - beat
     - ``n_addr``
     - ``n_data``
   * - header
     - ``{3'd7, 7'd0}``
     - ``15:0`` pair number
   * - data
     - ``{bank[2:0], word[6:0]}``
     - the word

Banks 0 to 3 are luma even left, even right, odd left and odd right, and banks 4 and 5 are chroma even and chroma odd. The block writes each word into the half that no pair is using, so the fill never names a half, of the bank that stores it: the bank named, except that the luma words of a field candidate's odd window lines (words 33 to 98 of banks 0 to 3 on an odd bank line, plan, Reference store) are stored at the same word of the other parity's bank of the same column (plan, Release 1.2). Whenever both halves are free, as after a reset, a memory test or the last pair, the fill takes half 0, and a west packet likewise takes source 0. Data beats may come in any order, and a word written twice keeps the last value. The block writes a word while the bank that stores it is not being read, and a word for a bank being read waits in a queue of four entries while the words behind it for other banks go ahead. A fill offered at full rate from up to 40 cycles after its pair could start is written in full within 1,043 cycles of the start of the pair being scored, whatever the order of its data beats, so the block keeps one pair per 1,080 cycles (plan, Release 1.2). Every run of beats that ends with ``n_last`` is one fill. A fill is well formed when it starts with a header beat and has exactly 636 data beats, every one to bank 0 to 5, with ``n_last`` on the last. Any other fill is discarded whole and counted once in ``NORTH_DROPS`` at its ``n_last``. A header beat in the middle of a fill makes that fill malformed.

The layouts of the luma and chroma words in the banks are fixed in the plan (section Reference store). The fetch engine writes every word of both layouts for every pair.

Pairing
-------

The west side holds at most two complete packets and the north side at most two complete windows (one in use by the pair being scored, one waiting). A pair starts when the previous pair's last result beat has left and the oldest waiting packet and the oldest waiting window carry the same pair number. When they differ, the one whose number is older is discarded and counted (``WEST_DROPS`` or ``NORTH_DROPS``). Older means that the 16-bit difference, taken as signed, is negative. At a difference of exactly ``0x8000`` the west packet is the older. Each discard frees the buffer at once, so a lost or extra ``last`` costs at most the pairs in flight.

While both buffers of a side are held, that side's ``w_ready`` or ``n_ready`` is low. A pair starts, or the older input is discarded, within 8 cycles of becoming possible. A pair's buffer is freed when its last result beat has left.

East result
-----------

Each started pair gives exactly one result of 7 beats, in start order, with ``e_last`` on beat 6. A discarded packet or window gives no result, so the receiver matches results by pair number.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - ``15:0``
     - pair number
   * -
     - ``16``
     - decision, 0 frame, 1 field
   * -
     - ``17``
     - top field macroblock choice, 0 same parity, 1 opposite parity
   * -
     - ``18``
     - bottom field macroblock choice, 0 same parity, 1 opposite parity
   * -
     - ``19``
     - ``FORCE`` of the pair, 1 when the decision was forced
   * -
     - ``40:20``
     - frame sum
   * -
     - ``61:41``
     - field sum
   * - 1 + c
     - ``13:0``
     - candidate c refined vector x, quarter samples, signed
   * -
     - ``29:16``
     - candidate c refined vector y, quarter samples, signed
   * -
     - ``51:32``
     - candidate c total cost

Bits 17 and 18 and both sums are the scores of the plan's Decision section, without ``FIELD_BIAS``, whatever ``DECISION`` holds. Only bit 16 follows ``DECISION`` (section Decision control), and bit 19 tells a forced decision from a scored one.

The beats wait for ``e_ready``, and ``e_valid``, ``e_data`` and ``e_last`` hold while a beat waits. While ``e_valid`` is low, ``e_data`` and ``e_last`` keep the last beat that left, and from ``rst_n`` until the first beat after it they are 0. So ``e_data`` changes only at an edge after which ``e_valid`` is high, and a testbench can check it in every cycle. The skid register behind the port is never seen: while a beat waits, ``e_data`` holds that beat, and the parked beat follows it. ``rst_n`` clears ``e_data`` and ``e_last`` to 0 even when it cuts a result or a waiting beat, and ``presetn`` does not touch them. A pair's last result beat leaves within 1,080 cycles of the later of its ``w_last`` and ``n_last`` beats, provided the previous pair's last result beat has left by then and ``e_ready`` stays high.

APB registers
-------------

APB3 with ``pstrb`` (APB4 write strobes). Every access completes with ``apb_pready`` high in its access phase, so there are no wait states. Read data is registered in the setup phase. An address that is not listed gives ``apb_pslverr`` and reads 0, and a write to a read-only register gives ``apb_pslverr`` and changes nothing. ``pstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4B464D45``
     - block identifier
   * - ``0x004``
     - ``LAMBDA``
     - RW
     - ``0x00000010``
     - ``7:0`` lambda, the weight of one vector bit in the cost
   * - ``0x008``
     - ``DECISION``
     - RW
     - 0
     - ``0`` ``FORCE``, ``1`` ``FORCE_FIELD``, ``31:16`` ``FIELD_BIAS`` (signed, two's complement), see Decision control
   * - ``0x010``
     - ``PAIRS``
     - RO
     - 0
     - ``15:0`` results sent since ``rst_n``, modulo 2^16
   * - ``0x014``
     - ``WEST_DROPS``
     - RO
     - 0
     - ``15:0`` west packets discarded since ``rst_n``
   * - ``0x018``
     - ``NORTH_DROPS``
     - RO
     - 0
     - ``15:0`` windows discarded since ``rst_n``
   * - ``0x01C``
     - ``TEST_DROPS``
     - RO
     - 0
     - ``15:0`` packets and windows invalidated by entering SRAM test mode
   * - ``0x020``
     - ``STATE``
     - RO
     - 0
     - ``0`` configuration landed in the ``clk`` domain, ``1`` SRAM test mode active, from one cycle before ``mt_ready`` rises until one cycle after it falls

Bits of a register that the table does not name read 0 and ignore writes. ``pstrb[i]`` writes byte ``i`` of a register. ``LAMBDA`` has only byte 0, and ``DECISION`` has ``FORCE`` and ``FORCE_FIELD`` in byte 0 and the low and high byte of ``FIELD_BIAS`` in bytes 2 and 3, so byte 1 of ``DECISION`` holds nothing. A write to ``LAMBDA`` or ``DECISION`` with ``pstrb`` 0 completes without error and changes nothing.

``PAIRS``, the three drop counters and ``STATE`` are copies that the ``clk`` domain sends to the ``pclk`` domain. A copy is at most 40 ``pclk`` cycles behind the events at the ports that change it. Each counter stops at ``0xFFFF`` rather than wrap, except ``PAIRS``.

Decision control
----------------

``DECISION`` lets rate control steer the frame or field decision (result beat 0, bit 16). Let ``F`` be the frame sum and ``S`` the field sum of the pair (beat 0, bits 40:20 and 61:41, unsigned) and ``B`` the pair's ``FIELD_BIAS`` as a signed integer.

.. list-table::
   :header-rows: 1

   * - ``FORCE``
     - decision bit
     - beat 0 bit 19
   * - 0
     - 1 (field) when ``S + B < F``, else 0 (frame)
     - 0
   * - 1
     - ``FORCE_FIELD``
     - 1

The compare is exact. ``S`` and ``F`` are 21-bit unsigned and ``B`` lies in -32,768 to 32,767, so ``S + B`` lies in -32,768 to 2,129,918, and the block compares in 23-bit signed arithmetic, which holds every value without overflow. A tie (``S + B = F``) goes to frame. A positive bias favours frame and a negative bias favours field. For example, ``FIELD_BIAS`` = 100 chooses field only when the field sum is at least 101 below the frame sum, and ``FIELD_BIAS`` = -1 (register value ``0xFFFF0000``) makes a tie go to field. With ``FORCE`` = 1 the sums and parity choices are still scored and reported, and only bit 16 is replaced.

At the reset value (``FORCE`` = 0, ``FIELD_BIAS`` = 0) the rule is ``S < F``, so every pair gives exactly the result of release 1.0, with bit 19 zero.

Configuration crossing
----------------------

The ``pclk`` domain sends the whole configuration to the ``clk`` domain over and over, with a four-phase request and acknowledge and two-flop synchronizers. The configuration is one held word of 26 bits: ``LAMBDA`` (8 bits) and the 18 bits of ``DECISION`` (``FORCE``, ``FORCE_FIELD`` and ``FIELD_BIAS``). The held word is loaded from the registers at the start of each send, only while request and acknowledge are both low, and stays still until the acknowledge returns. A write is therefore in use at the ``clk`` side within 40 ``pclk`` cycles of its access phase, and every pair that starts after that uses it. A pair samples ``LAMBDA`` and ``DECISION`` when it starts and keeps them to its result, so a write never changes a pair in progress, and the two values of a pair always come from the same send. Status goes the other way by the same scheme.

One send carries the registers as they stood at one ``pclk`` edge. Two writes in separate accesses can fall on either side of a send, so a pair can start with the first write in use and not the second. This holds for ``LAMBDA`` and ``DECISION`` and for the two bytes of ``FIELD_BIAS``. ``FIELD_BIAS`` is best written in one access (``pstrb`` with bits 2 and 3 set). Otherwise only a pair that starts more than 40 ``pclk`` cycles after the last of the writes is sure to use all of them.

SRAM test port
--------------

``mt_en`` asks for test access. ``mt_en`` must stay high until ``mt_ready`` has risen. If edge k first samples ``mt_en`` high, no pair starts and no beat is taken at edge k + 2 or later. Once the pair being scored, if any, has sent its last result beat, the SRAMs are switched to the test port and ``mt_ready`` rises. At that moment every west packet and every window that the block holds, complete or part-received, is invalidated and counted once in ``TEST_DROPS``. Every beat taken before edge k + 2 is checked first, so an input whose last beat was taken then is complete or malformed by that moment, and a malformed one is counted in ``WEST_DROPS`` or ``NORTH_DROPS`` and not in ``TEST_DROPS``. ``mt_ready`` rises within 8 cycles of edge k + 2, or of the last result beat of the pair in progress, and ``w_ready`` and ``n_ready`` return within 8 cycles of ``mt_ready`` falling, or of the first configuration landing after ``rst_n`` if that is later. While ``mt_ready`` is high, a cycle with ``mt_wen`` writes ``mt_wdata`` to word ``mt_addr`` of macro ``mt_sel``, and a cycle with ``mt_ren`` reads it. When ``mt_ren`` is sampled high at rising edge k, ``mt_rdata`` holds the word from edge k + 3 until the next read's word replaces it. ``mt_wen`` and ``mt_ren`` together write, and ``mt_rdata`` keeps the last read's word. Macros 0 to 5 are the reference banks in bank-code order and 6 and 7 are source 0 and 1, whose upper 32 data bits are ignored on write and read as 0. A filled window reads back as stored, with the luma words of field candidates' odd window lines in the other parity's bank (section North window fill). ``mt_addr`` includes the half bit (bit 7). Accesses while ``mt_ready`` is low, or while ``rst_n`` is asserted, do nothing. When ``mt_en`` falls, ``mt_ready`` falls in the next cycle and functional traffic resumes with empty buffers. The remaining beats of a packet or window that was cut off by test mode are discarded up to and including its ``last``, and that input is not counted again.

Resets
------

Both resets are asserted and released through a two-flop synchronizer on their own clock, so every flop and every port changes only at a clock edge, and the clock must run during reset. Either clock may stop in functional use once the configuration has landed. Each side keeps its landed copy, and a write lands within 40 ``pclk`` cycles once both clocks run. The block sees each reset two cycles of its clock after the pin, at assertion and at release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the ``clk`` control state: buffers empty, pair in progress dropped, ``e_valid`` low, ``e_data`` and ``e_last`` 0, ``mt_rdata`` 0, counters 0, no configuration landed
     - keeps running, and its side of each crossing returns to idle without hanging
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the ``pclk`` control state: registers to their reset values (``LAMBDA`` 16, ``DECISION`` 0)
     - keeps using its last landed ``LAMBDA`` and ``DECISION`` until the reset values land, within 40 ``pclk`` cycles of release

The held words of the two crossings have no reset. A held word is loaded at the start of each send, so a reset never lets a stale or unknown word land. The ``clk`` side's copy of the configuration is cleared by ``rst_n`` and filled again by the next send, and no pair starts until that send has landed. So after ``rst_n`` alone every pair uses the ``LAMBDA`` and ``DECISION`` that the registers hold, and the cleared copy is never used. After ``rst_n`` alone, the status side holds its request low for at least 8 ``clk`` cycles before it sends again, so that a request cut by the reset has left the ``pclk`` synchronizer. This is what lets the ``rst_n`` minimum stay at 4 ``clk`` cycles, shorter than the 3 ``pclk`` periods the other side needs.

While ``rst_n`` is seen asserted, ``w_ready``, ``n_ready``, ``mt_ready`` and ``e_valid`` are low, and ``w_ready`` and ``n_ready`` stay low until the first configuration has landed after it. Test mode does not wait for the landing. A pair in progress when ``rst_n`` asserts gives no result. A packet or window cut by ``rst_n`` is lost, and its remaining beats, accepted after the reset, are discarded as malformed because they have no header or the wrong length.

While ``presetn`` is seen asserted ``apb_pready`` is low. An access whose setup phase falls in the two ``pclk`` cycles after the pin rises is held with ``apb_pready`` low and then completes normally. Status copies read 0 until the first status send after ``presetn`` lands, about 7 ``pclk`` cycles, and are not refreshed while ``rst_n`` is asserted. ``STATE`` bit 0 is itself such a copy.

A reset shorter than its minimum length has undefined effect.

Releases
--------

Release 1.1 adds ``DECISION`` to release 1.0 and changes nothing else at the ports. A testbench of release 1.0 that reads address ``0x008`` expecting an error must move that check to an address that is still unmapped. Release 1.2 changes three behaviours of release 1.1 and nothing at the registers.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
     - release 1.2
   * - address ``0x008``
     - unmapped: ``apb_pslverr``, reads 0, writes ignored
     - ``DECISION``
     - ``DECISION``
   * - result beat 0, bit 16
     - field when ``S < F``
     - as section Decision control
     - as section Decision control
   * - result beat 0, bit 19
     - 0
     - ``FORCE`` of the pair
     - ``FORCE`` of the pair
   * - configuration word of the crossing
     - 8 bits (``LAMBDA``)
     - 26 bits (``LAMBDA`` and ``DECISION``)
     - 26 bits (``LAMBDA`` and ``DECISION``)
   * - a word for a bank being read
     - holds up every later data beat of the fill
     - holds up every later data beat of the fill
     - waits in a queue of four while later words for other banks go ahead
   * - luma word of a field candidate's odd window line
     - stored in the bank named
     - stored in the bank named
     - stored at the same word of the other parity's bank (seen on the SRAM test port)
   * - one pair per 1,080 cycles
     - for fills that do not follow the banks being read (1,143 to 1,160 cycles a pair when they do)
     - for fills that do not follow the banks being read (1,143 to 1,160 cycles a pair when they do)
     - for every order of the fill's data beats
   * - a malformed input whose last beat is taken at edge k or k + 1, where edge k first samples ``mt_en`` high
     - counted in ``TEST_DROPS``
     - counted in ``TEST_DROPS``
     - counted in ``WEST_DROPS`` or ``NORTH_DROPS``
