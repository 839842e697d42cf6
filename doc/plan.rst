Kithairon-FME plan
==================

Kithairon-FME refines the six integer vectors of a macroblock pair to quarter-sample precision, scores each winner's chroma, and decides frame or field coding for the pair. It is one flat block, ``kfme``, on IHP SG13G2 at 135 MHz, with eight single-port SRAMs. Ports, formats and registers are in the interface document.

Scoring
-------

Positions and samples
~~~~~~~~~~~~~~~~~~~~~

A candidate's block is 16x16 luma. Frame candidates take frame lines, field candidates the lines of one field, and the reference window is stored in the same kind of lines (ITU-T H.264, clause 8.4.2.2.1 applies to a field as to a frame). Sample positions are measured from the block's pixel at the integer vector, in quarter samples (``X``, ``Y``), and the half-sample grid has half-sample steps.

Luma samples follow ITU-T H.264, clause 8.4.2.2.1. With ``G`` the integer sample, ``b1`` and ``h1`` are the horizontal and vertical 6-tap sums (1, -5, 20, 20, -5, 1) over integer samples, and ``b = Clip1((b1 + 16) >> 5)``, ``h`` likewise. ``j1`` is the 6-tap sum over ``b1`` vertically (equal to the sum over ``h1`` horizontally), and ``j = Clip1((j1 + 512) >> 10)``. Clip1 limits to 0..255.

A quarter-sample position with fractions ``xf = X & 3`` and ``yf = Y & 3`` from the integer sample ``G`` at ``(X >> 2, Y >> 2)`` is ``(A + B + 1) >> 1`` of two half-grid samples. The table gives A and B as half-grid offsets from ``G`` (in half samples, x then y). Where A equals B the sample is that grid sample.

.. list-table::
   :header-rows: 1

   * - xf, yf
     - A
     - B
   * - 0, 0
     - (0, 0)
     - (0, 0)
   * - 1, 0
     - (0, 0)
     - (1, 0)
   * - 2, 0
     - (1, 0)
     - (1, 0)
   * - 3, 0
     - (1, 0)
     - (2, 0)
   * - 0, 1
     - (0, 0)
     - (0, 1)
   * - 1, 1
     - (1, 0)
     - (0, 1)
   * - 2, 1
     - (1, 0)
     - (1, 1)
   * - 3, 1
     - (1, 0)
     - (2, 1)
   * - 0, 2
     - (0, 1)
     - (0, 1)
   * - 1, 2
     - (0, 1)
     - (1, 1)
   * - 2, 2
     - (1, 1)
     - (1, 1)
   * - 3, 2
     - (1, 1)
     - (2, 1)
   * - 0, 3
     - (0, 1)
     - (0, 2)
   * - 1, 3
     - (0, 1)
     - (1, 2)
   * - 2, 3
     - (1, 1)
     - (1, 2)
   * - 3, 3
     - (2, 1)
     - (1, 2)

This is the standard's table of positions a to s written as grid offsets (``e = (b + h + 1) >> 1``, ``r = (m + s + 1) >> 1`` and so on).

Passes and lanes
~~~~~~~~~~~~~~~~

Each candidate gets a half pass and a quarter pass, each of eight positions. Lane ``i`` (0 to 7) takes the offset ``(ox, oy)`` from this list: (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1). In the half pass its position is ``(X, Y) = (2 ox, 2 oy)``. In the quarter pass, around the best half position ``(hx, hy)`` (half samples, each -1, 0 or 1), its position is ``(2 hx + ox, 2 hy + oy)``.

A position's luma SATD is the sum over the sixteen 4x4 blocks of the block's sum of absolute values of ``H D H``, where ``D`` is source minus prediction and ``H`` is the 4x4 Hadamard matrix with rows (1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1). There is no scaling. A position's cost ``J`` is its SATD plus lambda times its vector bits, with lambda from ``LAMBDA`` as the pair started.

Vector bits are the signed Exp-Golomb lengths of the two components of the vector difference, vector minus the candidate's own predictor, both in quarter samples. For a value ``v``, ``k = 2|v| - (v > 0)`` and the length is ``2 floor(log2(k + 1)) + 1``. The integer position's SATD is the one in the west packet.

The best half position is the one of least ``J`` among the integer position and the eight half positions, and the refined vector the one of least ``J`` among the best half position and the eight quarter positions around it. Ties go to the earlier in the order centre, lane 0, lane 1 and so on. The refined vector in quarter samples is ``4 v + (X, Y)``, with ``v`` the integer vector.

Chroma
~~~~~~

Chroma is scored once per candidate at its refined vector. The chroma vector in eighth samples is the refined luma vector, with the vertical component moved by the field offset of ITU-T H.264, clause 8.4.1.4 (Table 8-10): -2 for a top field macroblock against the bottom reference field (candidate 3), +2 for a bottom field macroblock against the top reference field (candidate 5), and 0 otherwise. Samples follow clause 8.4.2.2.2, ``((8 - xF)(8 - yF) A + xF (8 - yF) B + (8 - xF) yF C + xF yF D + 32) >> 6``. The block is the 8x8 Cb and the 8x8 Cr of the candidate's macroblock (frame top: chroma lines 0 to 7 of the pair, frame bottom: 8 to 15, top field: even lines, bottom field: odd lines), scored as eight 4x4 SATD blocks in the luma way.

The chroma window of a candidate starts at ``ox = floor((4 vx - 3) / 8)`` and ``oy = floor((4 vy + f - 3) / 8)`` chroma samples from the macroblock's chroma origin, where ``f`` is the field offset, and is 10 by 10 samples. Every eighth-sample position that the refined vector can take falls inside it.

Decision
~~~~~~~~

A candidate's total is the ``J`` of its refined vector plus its chroma SATD. The frame sum is the totals of candidates 0 and 1. The field sum is the lower total of candidates 2 and 3 plus the lower of 4 and 5, with a tie going to same parity. Field is chosen only when its sum is lower than the frame sum. From release 1.1 the ``DECISION`` register can bias the field sum or force the decision (section Release 1.1).

Widths: a luma SATD fits 18 bits, a chroma SATD 17, a cost term 15, a total 20 and a sum 21.

Reference store
---------------

Each reference bank is a 256x64 SRAM, split into halves by address bit 7. The fill writes the free half and the scorer reads the half of the pair in progress. All addresses below are within a half (``word``, 0 to 127).

Luma
~~~~

A candidate's luma window is 22 lines of 22 samples, starting three samples left of and three lines above its block at the integer vector. Window column ``k`` is in word ``k >> 3``, pixel ``k & 7``, and pixels 22 and 23 of word 2 are not used, and their value is free.

Each parity has 66 bank lines. Frame candidates put window line ``L`` in parity ``L & 1`` at bank line ``base + (L >> 1)``, with base 0 for candidate 0 and 11 for candidate 1. Field candidates put all 22 lines in their reference field's parity at ``base + L``:

.. list-table::
   :header-rows: 1

   * - bank lines
     - even parity (banks 0, 1)
     - odd parity (banks 2, 3)
   * - 0 to 10
     - candidate 0, even window lines
     - candidate 0, odd window lines
   * - 11 to 21
     - candidate 1, even window lines
     - candidate 1, odd window lines
   * - 22 to 43
     - candidate 2
     - candidate 3
   * - 44 to 65
     - candidate 5
     - candidate 4

Word ``w`` of bank line ``l`` has index ``n = 3 l + w``. It is stored in the left bank of its parity when ``n`` is even and in the right bank when odd, at word ``n >> 1`` (0 to 98). So the two words of a line that a strip reads (0 and 1, or 1 and 2) are always in opposite column banks, and each bank holds 99 words.

Chroma
~~~~~~

A candidate's chroma window is 10 lines for Cb and 10 for Cr, each line two words: word 0 holds window samples 0 to 7 and word 1 holds samples 2 to 9. Frame candidates put window line ``j`` in chroma bank ``j & 1``. Field candidates use their reference field's bank (even: candidates 2 and 5, odd: candidates 3 and 4). Word addresses, with ``k`` 0 for Cb and 1 for Cr:

.. list-table::
   :header-rows: 1

   * - candidate
     - bank
     - word
   * - 0, 1 (frame)
     - ``j & 1``
     - ``20 c + 10 k + 2 (j >> 1) + w``
   * - 2 (even) and 3 (odd)
     - reference parity
     - ``40 + 20 k + 2 j + w``
   * - 5 (even) and 4 (odd)
     - reference parity
     - ``80 + 20 k + 2 j + w``

That is 120 words in each chroma bank.

Fit in a half
~~~~~~~~~~~~~

A half has 128 words in each bank. The luma layout needs 66 bank lines of three words in each parity, which is 198 words a parity. Because consecutive indices ``n`` alternate between the left and right bank, each column bank gets exactly half of them, 99 words (0 to 98), and 29 words stay free. A strip reads words ``w`` and ``w + 1`` of one bank line, whose indices are consecutive, so the two reads of a cycle always go to different macros. For example, bank line 1 has indices 3, 4 and 5, so its words 0, 1 and 2 are right word 1, left word 2 and right word 2. Putting words 0 and 2 of every line in the left bank would need 132 words a half, which does not fit.

In each chroma bank a frame candidate has five of its ten window lines for each of Cb and Cr, which is 20 words, and a field candidate has all ten, which is 40 words. Each chroma bank holds the halves of both frame candidates and two whole field candidates, so 2 x 20 + 2 x 40 = 120 of 128 words. A fill is 2 x 198 luma words and 2 x 120 chroma words, the 636 data beats of the interface.

The highest addresses a fill writes are word 98 of the luma banks (bank line 65, candidates 4 and 5) and word 119 of the chroma banks (candidate 4 or 5, Cr, window line 9), so ``0x62`` and ``0x77`` in half 0 and ``0xE2`` and ``0xF7`` in half 1.

Source store
------------

Each source SRAM is 256x32 and holds one pair, four pixels a word. Luma line ``y`` (0 to 31), pixels ``4 g`` to ``4 g + 3``, is word ``4 y + g``. Cb line ``y`` (0 to 15) is words ``128 + 2 y + g`` and Cr ``160 + 2 y + g``. Each 64-bit west beat is written as two words, low half first.

Schedule
--------

A pass streams the candidate's window in two strips of two block columns (strip ``s`` covers pixels ``8 s`` to ``8 s + 7`` and reads window words ``s`` and ``s + 1``), one window line a read. Each output line of a strip goes to the lanes in two cycles, one block column a cycle, so a strip is exactly 32 lane cycles and a pass 64. Passes follow each other with no gap: the next strip's first window lines are read in the cycles that the current strip leaves free. The pass order is H0, H1, Q0, H2, Q1, H3, Q2, H4, Q3, H5, Q4, Q5, so the best half position of a candidate is known a whole pass before its quarter pass starts.

After the last luma pass, chroma is scored in four rounds: candidate 0, candidate 1, candidates 2 and 3 together, and candidates 4 and 5 together. Each round scores Cb then Cr, each in two block columns of eight lines (nine window line reads each, one read a cycle), so a round is 36 read cycles. In a field round both engines share the source row.

Cycle budget
~~~~~~~~~~~~

A pair must leave within 1,080 cycles of its last input beat. With eight lanes we count:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - 12 luma passes of 64 cycles
     - 768
   * - first window reads, pass turnaround and lane drain (estimate)
     - 20
   * - 4 chroma rounds of 36 read cycles
     - 144
   * - chroma pipeline, totals and decision (estimate)
     - 18
   * - 7 result beats and the output register
     - 8
   * - total
     - about 958

That leaves about 120 cycles (11%) for the estimates. The workload run measures 971 cycles (run s4). The chroma sum takes two cycles, the eight terms of a column in one and the running SATD in the next, since run f3 showed both in one cycle about 0.8 ns short at the slow corner. For the same reason each chroma engine registers a line's selected samples before it blends them (run f7). Each engine also registers the source row as it arrives from the west edge (run n2). The row is requested a cycle earlier to match, so this register costs no cycle, and neither does the copy of the lane grid for each row of lanes. The fill of the next pair must also get its 637 beats into the same 1,080 cycles while reads win. The chroma banks are not read during the 768 luma cycles, and a luma bank is read in at most 44 of the 64 cycles of a pass (a field candidate reads both banks of its parity on every line), so we expect the fill to find enough free cycles. The workload run measures it.

A strip line gives 16 lane items (8 positions in 2 block columns), dealt over the lanes in ``ceil(16 / LANES)`` cycles. Eight lanes take 2 cycles, so a pass is 64 cycles. Seven lanes take 3 cycles, so a pass is 96 cycles, the luma passes alone are 1,152 cycles and a pair about 1,340, which misses. Nine lanes still take 2 cycles, so the ninth lane would only idle. This schedule therefore works with 8 lanes only, and ``kfme`` stops elaboration with an error for any other value of ``LANES``.

Unit interfaces
---------------

SRAM reads have a latency of three cycles everywhere: a request presented by a unit in cycle ``t`` (enable and address) gives data at that unit's input in cycle ``t + 3``. The store registers the request, the macro is read at the next edge, and the wrapper registers the data at the macro's pins.

The luma interpolator takes pass commands from the sequencer (candidate, half or quarter, best half offset ``(hx, hy)``), reads the four luma banks and the source store by itself, and drives the lanes. In each lane cycle it broadcasts one block column's grid: 3 half-sample rows by 9 half-sample columns, where ``grid[r][c]`` is the sample at ``(row 2 y + cy - 1 + r, column 8 b + cx - 1 + c)`` in half samples from the block's first pixel at the integer vector, in the candidate's own lines, for output line ``y`` and block column ``b``, and ``(cx, cy)`` is ``(0, 0)`` in a half pass and ``(hx, hy)`` in a quarter pass. Pixel ``p`` of the block column then has its 3x3 neighbourhood in columns ``2 p`` to ``2 p + 2``. With the grid comes the matching 4-pixel source row, the block column, the line within the block, and the first and last cycle of the pass with the pass's candidate and kind. Each lane picks its two samples for each pixel from the table in Positions and samples, forms the residual, transforms one row a cycle and keeps a partial transform for each of the two block columns of the strip. At the end of a pass all lanes hand their SATD to the decision unit together, tagged with the candidate and pass kind.

Floorplan
---------

The floorplan follows the data. Window words come in at the north edge and go into the reference banks, the luma banks feed the interpolator, the interpolator feeds the lanes, and the lanes feed the decision at the east edge. Source pixels come in at the west edge into the two source SRAMs beside the lanes. APB, the SRAM test port and scan use the south edge, with ``clk`` at its west end.

Die size
~~~~~~~~

The outline is a rectangle 1.6 wide to 1 high, sized for 53% utilization of the core by the synthesized cells and the SRAMs. The plan started from the customer's estimate of 32,000 cells (750,000 um2). The first synthesis of the whole RTL gave 85,377 cells and 1,335,510 um2 with ABC's buffers left out (run p1), so the planned size was corrected to that count and the outline was drawn from it.

The RTL is frozen at the synthesis of run s1 (83,710 cells, 1,324,689 um2 without ABC's buffers). With the SRAMs that is 1,982,751 um2, or 52.7% of the core below, inside the floorplan check's 53 +/- 1%. So the outline of the first synthesis stands as the frozen outline, and the floorplan uses it from here on. After freeze an RTL change needs a reason from a report, a review or a failing test.

Three changes followed freeze, all for setup misses that the layout runs reported. After run f3's clock tree, on correlated wire RC, the chroma sum got a register between the column's eight terms and the running SATD (27 endpoints, -0.812 ns), and the fill's two beat-buffer entries now load the north port on every cycle while free, so that the enable of their clock gates comes from the write pointer and the buffer count, not through ``n_valid`` (67 gate enables, -0.583 ns). Run f7's global route and its sign-off then showed the chroma blend as the worst logic path (``chroma.token`` to ``chroma.engine[0].blend_current``, -1.107 ns at global route, 22 endpoints below zero after the closure ECO): each engine now registers the five samples that the bank and word select and the byte shift give, and their fraction, and blends them in the next cycle, so the token pipeline has seven stages and the source row is requested three cycles after its window line. None changes what is seen at the ports, except that a result leaves one cycle later for each of the two chroma changes.

A fourth change followed run f8 and copies control registers by the group of logic that they drive. In f8 and the trials on its placement (t3 to t6) the interpolator's read tag (``luma_interp.read_tag``, up to 242 loads a bit at synthesis) reached the window's selects and enables through chains of one-strength buffers, which the placer's timing-driven repairs had built (8,678 ``place*`` buffers after f8's global placement), and it was the worst setup class after the chroma blend. The last stage of the read tag is now one register for each pair of window columns, with the bank parity one for each byte of the word. The interpolator's slot and grid flags, each chroma engine's selects, the SRAM wrappers' read flags, the memory test's read select, and the data selects of the beat buffers and the east skid register are copied the same way. Every copy loads exactly what the register it copies loads, so nothing changes at the ports, not even by a cycle. The fan-out report (``make fanout-report``) lists every register over 32 loads in the synthesized netlist. It listed 33 on the frozen RTL and lists 15 after the change, each with a written reason. Four of them are still open, because their copies need ports that the top level does not have yet (lane 0's pass strobe and candidate tag, the SRAM test select and the lane bus's quarter flag).

A fifth change followed the first global route of the present floorplan (run n2), in which the source pair sits at the west edge and the chroma engines in the east third of the band, about 2 mm away. It missed setup at the slow corner by 0.957 ns (TNS -53.1 ns), and by 1.243 ns (TNS -133.5 ns) at 1.1 times the wire capacitance. About half of the worst 100 endpoints were chroma transposer registers (``chroma.engine[*].transpose``), on paths that start at a source SRAM's read-data register, cross the band and then go through the residual and the row transform in the same cycle. Next came the lanes far from the interpolator (``lane[*].scorer.row_coefficient`` and ``half_total``). All eight lanes read one grid register, and on n2's placement every lane's prediction and source registers sat near it, so lane 7, for example, had its prediction registers about 600 um from its row transform.

Each chroma engine now registers the source row as it arrives, and the row is requested one cycle earlier, two cycles after its window line, so that it still meets the prediction at the residual. The interpolator's last stage, which holds the grid and the source row for the lanes, is now one copy for each row of four lanes (lanes 0 to 3 and lanes 4 to 7), with its own capture flags. A copy loads only its own row, so it can be placed there. A lane's offset limits the grid samples that it can pick, and synthesis removes the 144 grid bits that no lane of a row reads, so the two copies hold 288 bits. A result leaves in the same cycle as before.

We copy the last stage rather than add a register stage at the rows. A copy puts the same register at each row, costs no cycle and about 250 fewer flops, and has only the column select in front of its long wires. A stage would have brought the floorplan check's start utilization to about 54.0%, its bound (an estimate from the flop counts, against 53.7% for s4).

.. list-table::
   :header-rows: 1

   * - synthesis, ABC's buffers left out
     - s2, frozen RTL with the chroma changes
     - s3, registers copied
     - s4, registers at the rows of lanes and the chroma engines
   * - cells
     - 84,884
     - 85,332
     - 85,695
   * - flops
     - 13,320
     - 13,500
     - 13,680
   * - cell area, um2
     - 1,335,863
     - 1,345,317
     - 1,358,339
   * - share of the core (3,761,773 um2)
     - 35.5%
     - 35.8%
     - 36.1%
   * - with the SRAMs (658,062 um2)
     - 53.0%
     - 53.3%
     - 53.6%

The copies of s3 add 180 flops and 448 cells (0.7% of the cell area), and the registers of s4 another 180 flops and 363 cells (1.0%). With the SRAMs the design stays inside the floorplan check's 53 +/- 1%, so the outline stands. The third class of run n2, the interpolator's filters (``luma_interp.vertical_outer`` and ``diagonal_inner``, fed from the SRAM pins), is not changed by s4. The s4 RTL has been placed but not routed. On that placement the chroma transposers gain about 1 ns of setup slack, but the two grid copies sit within 150 um of each other near the middle of the band. The flow does not keep the four lanes of a row together, so each lane's prediction registers still sit near the grid and up to about 800 um from the rest of the lane.

.. list-table::
   :header-rows: 1

   * - item
     - area, um2
   * - standard cells, 85,377 at the first synthesis
     - 1,335,510
   * - six RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um each
     - 559,100
   * - two RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um each
     - 99,000
   * - cells and SRAMs
     - 1,993,600
   * - core at 53%
     - 3,761,500

With a width of 1.6 times the height and a 10.5 um core margin, the die is 2,480.6 by 1,550.4 um and the core 2,459.6 by 1,529.4 um.

Most of the excess over the estimate is in the luma interpolator (22,800 cells), the eight lanes (4,000 each, against 2,000) and chroma (11,200 against 3,500). The kit has no full-adder cell, every flop carries a reset pin, and the interpolator keeps two line-buffer contexts so that passes run back to back. At 85,685 logic cells by sign-off's count (run s4) the design is well inside the size bar of 1.5 times the locked 170,000 cells.

Macro placement
~~~~~~~~~~~~~~~

The six reference banks stand in two rows, one against the north edge and one against the south edge, with every bank's pin edge facing the band of logic between them. Each row is 3 x 784.48 = 2,353.4 um of the 2,459.6 um core width. The banks of a row stand 5 um apart, because abutted banks broke the well and buried-layer spacing rules (NW.b1, NBL.c, NBL.d) at every joint of run n2, so the gaps are 100 um in the north row and 95 um in the south row.

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - north row, R0, pins down
     - luma even left (bank 0) and luma even right (bank 1) from the west end, the gap, chroma even (bank 4) against the east end
   * - north gap
     - the 77 north pins, with the fill below them
   * - south row, MX, pins up
     - luma odd left (bank 2), luma odd right (bank 3) and chroma odd (bank 5), packed against the east end
   * - south gap, at the west end
     - ``clk`` at the southwest corner and the start of the clock trunk, and every other south pin with its registers just above
   * - west edge, midway up the band
     - the source pair, facing each other across a 60 um channel, with the west pins above it

The earlier arrangement stacked the reference banks three rows deep against the north edge, with the luma wrappers in a channel between the two luma rows (runs f1 to f8). Every luma read word then left that channel through the spine or its ends and reached the interpolator round or across a bank, which was the worst setup class of every routed run, and the clock tree hung leaves across the stack. In the present rows no register-to-register path has to cross or go round a macro.

The SRAMs block Metal1 to Metal4, and Metal5, the only layer that may cross a bank, runs east and west. So nothing crosses a row north to south, and every net between the south pins and the band passes the west gap on Metal2 and Metal4: about 250 nets and the clock trunk against about 440 tracks. The read-data register of each SRAM output and its hold multiplexer are placed in the rows just outside the macro's halo under the pin (``flow/place_global.tcl``), because the SRAM's clock-to-output takes 5.2 to 5.4 ns of the 7.407 ns cycle.

Logic placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - band, west two thirds, midway between the luma pairs
     - luma interpolator, with the eight lanes on both sides of it along the sample bus
   * - band, east third
     - chroma engines between the two chroma banks, decision and east output against the east edge
   * - west edge
     - west input, source SRAMs and source store
   * - under the north gap
     - north input registers and the fill
   * - above the south gap
     - APB registers and crossings, SRAM test, scan ports

The band between the rows is about 1,250 um high and gives about 3.0 mm2, less the source pair, for 1.36 mm2 of synthesized cells and what the flow adds. The farthest luma pin register is about 1.4 mm of Manhattan distance from the middle of the band. The flow fences none of these regions: the placer puts each unit where its connections pull it, and the layout picture colours the units so that their places can be read against this table.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - pins
     - layers
   * - north, in the north gap
     - ``n_*``
     - 77
     - Metal2
   * - west, above the source pair
     - ``w_*``
     - 67
     - Metal3
   * - east, between the rows
     - ``e_*``
     - 67
     - Metal3
   * - south, in the south gap
     - ``apb_*``, ``mt_*``, scan, ``pclk``, ``rst_n``, ``presetn``
     - 249
     - Metal2 and Metal4
   * - southwest corner
     - ``clk``
     - 1
     - Metal2

The south gap leaves about 75 um for pins once the halo and the ``clk`` pin are taken off, which at the 0.48 um pitch on two layers is about 310 pin places for the 249 south pins. The north gap leaves about 80 um, and the 77 north pins, an ordered group on Metal2 alone, take less than half of its places. The pin placer would not fit them on one layer, since an ordered group of pins keeps to one layer (run n1).

Power
~~~~~

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry power only. The grid is Metal1 rails in the rows, straps on TopMetal1 and TopMetal2 over the whole core, and Metal5 straps over each SRAM that reach its Metal4 supply pins. Static IR drop must stay within 2.5% on each rail.

Antennas
~~~~~~~~

The router's antenna check and repair (``check_antennas``, ``repair_antennas``) read an SRAM pin from its abstract, a partial metal area and a gate area, and not the macro's own wires and gates; the kit's antenna deck reads those from the GDS, but counts a diode, or a driver's diffusion, for a net once any metal joins it. The layouts of the frozen flow and of release 1.2's kit ECO built at 0de4b66 passed sign-off's antenna check, and a measurement on their GDS, with the SRAMs' metal and gates and a diode or driver counted on a layer only where the metal up to that layer joins it, found four nets into SRAM address pins at ratios of 221 to 255 on Metal2 and Metal3 against the technology LEF's limit of 200. An SRAM's own wire takes up to 41% of that limit, which ``repair_antennas`` does not see, so a margin on its ratio does not cover it. So every SRAM signal input gets a diode (``sg13g2_antennanp``) in the nearest row outside its halo, on the side that the pin faces, and every gate input that an SRAM output drives gets one beside its cell (``flow/diodes.tcl``). The global-route stage adds them before the first route and again in each of its incremental routes, and the closure and kit-update ECOs in each round, wherever a repair has split such a net and left a pin without a diode within reach (45 um of a macro pin, 30 um of a gate pin). Inputs tied by a tie cell take none, since their tie cells are shared only within 20 um bins and stand beside the pins, nor do the SRAM clock pins, leaves of the clock tree, where a diode would be a load that the clock checks count as a sink. The final checks run the deck in that stricter form on the final GDS (``make antenna-strict``, ``mk/antenna.mk``): a metal marker at a ratio of at most 220 is listed and may stand, as the sign-off tool's notes for this kit allow, and any other marker fails.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 7.407 ns (135 MHz, five times the 27 MHz system clock)
     - pin at the southwest corner, beside the chip's clock generator
   * - ``pclk``
     - 20 ns (50 MHz)
     - south pin, asynchronous to ``clk``
   * - ``clk`` in ``shift``
     - 40 ns (25 MHz)
     - same pin

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timing
   * - ``func``
     - 0
     - 0
     - both clocks, each crossing synchronized
   * - ``shift``
     - 1
     - 1
     - ``clk`` only, every flop on ``clk``
   * - capture
     - 1
     - 0
     - not a timing mode yet, see below

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the southwest pin and has two parts. The top part is our own: a trunk of ``sg13g2_buf_16`` from the pin up the south gap, east along the foot of the band and north to the centre of the ``clk`` sinks, then an H-tree of four levels to 16 taps, one at the middle of each region of a four-by-four split of the sinks' box. The trunk and H-tree nets are routed on Metal4 and Metal5. Run n2 gave them a non-default rule (0.4 um wide, 0.42 um apart), and the detailed router left 12 of the 21 nets open without reporting it, so they now take the default width. The tree builder works only below each tap, over its region. Each clock gate is copied so that a copy drives at most five registers within 40 um, because the gate cell has one strength and drives about one buffer within the 150 ps clock-pin slew. The copies are sinks of the tree below their tap. The taps are balanced on the latest arrival at the slow corner. Each SRAM clock pin hangs on a buffer beside its region's tap, delayed to 0.2 ns ahead of the region's mean (``sram_clock_early``). Release 1.2 gives the channel between the source SRAMs a tap of its own and puts the SRAM and clock-mux feeds beside their H-tree node (release 1.2's Layout section). The budget at the slow corner, with the figures of run n2's tree stage on placement parasitics beside it:

.. list-table::
   :header-rows: 1

   * - part
     - budget, ns
     - n2, ns
   * - pin and trunk, about 2.0 mm
     - 0.8
     - 0.73
   * - H-tree, about 1.4 mm in four levels, and the tap
     - 0.6
     - 0.79 to 1.02, balance buffers included
   * - below a tap, the builder's levels and a gate copy
     - 1.0
     - about 0.85
   * - latest sink
     - 2.4 (2.5 with the 5% late derate)
     - 2.594
   * - frozen target
     - 2.6
     -
   * - limit of the specification
     - 2.7
     -

Run n3 tried a trunk in equal steps of 1,200 um along its whole path (three buffers instead of five) and no buffers at the last H-tree level, and brought the latest sink to 2.396 ns on the same placement (``runs/n-bank-rows.rst``).

The 0.1 ns between the frozen target and the limit is for the kit update, which raises the wire capacitance by 10% and adds about 0.09 ns to the trunk. Skew must stay within 0.6 ns over every sink, SRAM clock pins included. The SRAM clock pins may be tapped up to 0.3 ns early within that skew. The specification states both limits at the slow corner with OCV, so from release 1.2 the own clock report (``scripts/clock_report.tcl``) judges insertion at the latest late arrival (5% late derate on cells and nets), and skew as the latest late arrival less the earliest early arrival (5% early derate), less the pessimism of the clock path that the two share (its late less its early arrival), over every pair of sinks, at each corner and mode. The midpoint of the early and late arrival, which the report judged before, is printed beside them. The derates add about 6% to the insertion and, for sinks whose paths part near the root, about 0.17 ns to the skew: on n8's final layout before its closure ECO the skew reads 0.566 ns with OCV against 0.390 ns at the midpoint. So release 1.2 taps the SRAM clock pins 0.1 ns ahead of their regions and bounds the closure ECO's useful skew at the latest register clock. An early SRAM clock gives the read path to the wrapper register more time and eases the hold requirement of the SRAM inputs, whose registers are clocked later.

Port budgets count from the mean clock arrival. A port register may be up to half the skew after the mean, so the east path keeps 7.407 - 3.0 - 0.222 - 0.3 = 3.9 ns for clock to output and the wire to the pin, which a register at the port meets easily.

A clock gate (``sg13g2_slgcp_1``, behind ``kfme_clock_gate``) sits on each lane, the interpolator, each chroma engine, the fill registers, the west beat buffer and pair tables, and the register file (43 gates in all at the first synthesis). Its test enable comes from ``scan_en``, so every flop is clocked during shift.

The ``pclk`` tree is small and stays in the APB region above the south gap. In ``test_mode`` the ``pclk`` flops are clocked from ``clk`` through ``kfme_clock_mux``, so scan sees one clock.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, and each is asserted and released through ``kfme_reset_sync`` on its own clock, so every flop and port changes only at a clock edge. The clock must run during reset, and the minimum lengths are in the interface document. In ``test_mode`` the synchronizers pass their reset input straight through, so that scan controls the reset of every flop.

A reset of one domain alone leaves the other running. After either reset ends, the whole configuration is sent again to ``clk`` and the status again to ``pclk``, and ``w_ready`` and ``n_ready`` stay low until the first configuration has landed.

Crossings
~~~~~~~~~

Configuration goes from ``pclk`` to ``clk`` by a four-phase request and acknowledge with two-flop synchronizers (``kfme_cdc`` and ``kfme_sync``), and status comes back the same way. The held word has no reset. It is loaded from the registers at the start of every send, only while request and acknowledge are both low, and stays still until the acknowledge returns, so the ``clk`` side never samples a changing word. Sends repeat without a break, so a value lost to a reset of either side is sent again within one round trip (40 ``pclk`` cycles). These are the only paths between the two clocks.

Scan
~~~~

Scan is full, in eight chains of equal length within 2%, stitched by placement on ``clk``. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with their outputs tied low and are connected when the chains are inserted.

In capture (``test_mode`` = 1, ``scan_en`` = 0) the ``pclk`` flops run on ``clk`` through the mux, so paths between the two domains are timed as one clock. Neither ``func`` nor ``shift`` covers this, and a capture hold check at both corners is planned.

Timing budgets
--------------

Ports
~~~~~

The time left inside the block is the period less the external delay and the setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - external, ns
     - inside, ns
   * - west
     - ``clk``
     - 2.6
     - 4.58
   * - north
     - ``clk``
     - 3.7
     - 3.48
   * - east
     - ``clk``
     - 3.0
     - 4.18
   * - SRAM test
     - ``clk``
     - 3.7
     - 3.48
   * - APB
     - ``pclk``
     - 8.0
     - 11.4
   * - scan
     - ``clk`` in ``shift``
     - 10.0
     - 28.8

Every port is registered at the edge, so each of these is a wire and a flop.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM inputs are driven straight from registers in the wrappers, so their paths are short and hold is the concern. The pins that need it are the address, data and the three enables of each macro: 6 x (8 + 64 + 3) + 2 x (8 + 32 + 3) = 536 pins. The bit-mask, delay and BIST inputs are tied and have no hold check.

At the slow corner the macro liberty asks for 0.7 to 0.95 ns of hold on address and data at ordinary slews, and about 0.3 ns on the enables. The wrapper flop gives about 0.35 ns of clock to output, which leaves 0.35 to 0.6 ns of padding on the address and data pins (estimate). The early SRAM tap takes up to 0.3 ns off that. The rest is met with buffers, since delay cells are banned by the kit update. At about 0.1 ns for each ``sg13g2_buf_1`` (7.26 um2), three buffers on each of the 512 address and data pins are about 11,200 um2, or 1.5% of the cell area.

The specification holds all hold buffers under 8% of cell area, about 60,000 um2. So the SRAM inputs may use about 2%, and about 6% remains for the ports and the logic at the fast corner. Every run records the hold buffer area.

Kit update
----------

After closure the kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_mux4_1``, and raises the wire capacitance of Metal1 to Metal5 by 10%. The ECO may change at most 10% of the cell instances, about 10,000 of the roughly 100,000 instances expected after clock tree, hold buffers and scan (106,000 placed instances in run p2, before the tree), and may move no SRAM or pin.

.. list-table::
   :header-rows: 1

   * - change
     - cost if left to the ECO
     - how the frozen flow avoids it
   * - banned delay cells
     - about 4 buffers each
     - kept out of synthesis and every repair from the first run
   * - banned ``sg13g2_mux4_1``
     - 3 ``sg13g2_mux2_1`` each
     - kept out from the first run
   * - 10% more wire capacitance, data
     - resizing and buffers on the paths that fail
     - at least 0.15 ns of setup slack at the slow corner on the frozen block
   * - 10% more wire capacitance, clock
     - about 0.09 ns more insertion
     - frozen insertion at most 2.6 ns

A path at 0.15 ns of slack with 1 mm of repeated wire loses about 0.03 ns to the capacitance rise, so the reserve covers about 5 mm of wire, more than any route on this die. A mux4 swap costs 0.11 to 0.15 ns as well, which the reserve could not absorb on top, and that is why the banned cells are kept out rather than replaced. From the first routed run the flow also reports timing at a derived corner with 1.1 times the wire capacitance on Metal1 to Metal5. What fails there is the ECO's work list, counted against the 10% budget.

Test plan
---------

The self-checking testbench ``kfme_tb`` is written from the interface document and this plan, and checks every result against the reference model's cases in ``tests/cases``. Each run is chosen by its ``+test=`` plusarg, and every run checks the port rules of the interface document in every cycle: ports change only at their own clock's edge, waiting beats hold, no port is open while its reset is seen, and in ``func`` no stream opens in the first four ``clk`` edges after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - content
   * - ``workload``
     - 16 pairs in their 1,080-cycle slots, the worst latency and the activity for power
   * - ``stalls``
     - 20 pairs with gaps on both inputs and the east side ready 50% and then 60% of the time, with status reads beside them
   * - ``resets``
     - the reset tests below
   * - ``crossing``
     - each reset swept over the configuration and status crossings
   * - ``testmode``
     - capture with the block on ``clk`` alone
   * - ``config``
     - registers, strobes, errors, and when a ``LAMBDA`` write is in use
   * - ``memtest``
     - the SRAM test port, entry in mid-pair, ``rst_n`` in SRAM test mode, and words kept from one test session to the next
   * - ``malformed``
     - bad packets and fills, and pair numbers that do not match
   * - ``r5``, ``r10``, ``extremes``
     - the review cases and the limits of the formats
   * - ``review``
     - the other cases of the design review

Two simulations outside the testbench complete it. ``make reset-sim`` runs the RTL in Icarus with every flop and SRAM word unknown at the start, and ``make scan-sim`` shifts through all eight chains of the placed netlist.

Reset tests
~~~~~~~~~~~

Every reset in these tests lasts exactly its minimum length from the interface document (4 cycles of its own clock) and starts at a random phase of that clock.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - test
     - where
     - what is checked
   * - each reset alone in mid-traffic
     - ``resets``: ``rst_n`` alone and ``presetn`` alone, each inside a west packet, inside a fill and while a result streams, and ``presetn`` in the setup and in the access phase of a ``LAMBDA`` write. ``memtest``: ``rst_n`` while test-port writes are offered.
     - No result from a pair cut by ``rst_n``, the tail of a cut packet counted as malformed, the counters, the next pair's result. After ``presetn``, ``LAMBDA`` reads its reset value and that value is in use, while the ``clk`` side goes on with its pairs and counters.
   * - an access in the first cycle after each reset ends
     - ``rst_n``: west and north beats offered from the release (``resets``, ``crossing``), an APB read that starts in the first ``pclk`` cycle after every ``rst_n`` alone, and test-port writes offered from the release until ``mt_ready`` rises (``memtest``). ``presetn``: an ``ID`` read whose setup phase starts at the release, after every ``presetn``.
     - The streams take no beat before the configuration lands and then take every beat. The APB read completes without wait states. The test-port writes change nothing. The ``ID`` read completes within three wait states.
   * - the resets at their minimum length, alone and together, from a random start state
     - ``resets``: both resets after 30 cycles of random inputs on every port, ``rst_n`` alone after 200 cycles of random ``clk``-side inputs, ``presetn`` alone after 200 cycles of random APB inputs. ``make reset-sim``: both from power-up, then ``rst_n`` alone, ``presetn`` alone and both, each after 400 cycles of random inputs on every port.
     - The testbench checks the counters, ``LAMBDA`` and the next pair's result. The reset simulation checks that no port output is unknown from the edge at which the reset acts, that the streams open and that ``ID`` and ``STATE`` read back.
   * - the resets in each cycle of a crossing transfer
     - ``crossing``: ``presetn`` alone in each of 12 consecutive ``pclk`` cycles after a ``LAMBDA`` write, ``rst_n`` alone in each of 30 consecutive ``clk`` cycles, and both resets in each of 12 ``pclk`` cycles.
     - After ``presetn`` and after both, the reset value of ``LAMBDA`` is in use. After ``rst_n`` alone the written value is in use. Then the counters.

The sweeps must be longer than one transfer. A send is a four-phase handshake, and each of its four phases crosses a two-flop synchronizer and a register, about three cycles of the receiving clock. A round trip is therefore about 6 ``pclk`` and 6 ``clk`` cycles, 164 ns, which is 8.2 ``pclk`` cycles or 22 ``clk`` cycles. Sends repeat without a break, so a sweep of 12 ``pclk`` cycles (240 ns) or 30 ``clk`` cycles (222 ns) puts a reset in every cycle of a transfer of both crossings. The ``rst_n`` sweep steps by one ``clk`` cycle, and the other two step by one ``pclk`` cycle.

Test mode
~~~~~~~~~

The ``testmode`` run holds ``test_mode`` high and ``scan_en`` low, as in capture, and stops ``pclk``. The APB side is driven on ``clk``, because the ``pclk`` flops then run on ``clk`` through the clock mux. It checks that accesses complete without wait states and read ``ID`` and ``LAMBDA``, that a written ``LAMBDA`` is used by the next pair, and that the status registers read back. Because the synchronizers pass their reset straight through, ``rst_n`` in the middle of a fill and ``presetn`` in the access phase of a write must close their ports before the next ``clk`` edge, and an APB access that starts in the first cycle after ``presetn`` must complete without wait states. The run returns to ``func`` through both resets and scores one more pair. Shift itself is checked by ``make scan-sim`` on the placed netlist.

Release 1.1
-----------

Release 1.1 adds the ``DECISION`` register, so that the encoder's rate control can steer the frame or field decision of a pair. Release 1.0 is handed off, so the change is taken as a functional ECO on the routed layout that integration has, the kit-update ECO's result (stage 12_kit, run k7), in the derived kit. The frozen RTL, testbench and design file stay as they are. The change is a set of patches in ``eco/`` that make applies to copies under ``build/kfme/decision``, and ``make signoff`` still rebuilds and signs off both blocks of release 1.0 beside the new one. The register, the rule and their reset behaviour as seen at the ports are in the interface document (Decision control).

Decision rule
~~~~~~~~~~~~~

With ``FORCE`` = 0 the pair is coded as field when the field sum plus ``FIELD_BIAS`` is below the frame sum, and a tie still goes to frame. With ``FORCE`` = 1 the decision is ``FORCE_FIELD``. The parity picks and both sums are scored and reported as in release 1.0, without the bias.

The compare must not overflow, so its width follows from the operands:

.. list-table::
   :header-rows: 1

   * - value
     - range
     - width
   * - frame sum, field sum
     - 0 to 2,097,151
     - 21 bits unsigned
   * - ``FIELD_BIAS``
     - -32,768 to 32,767
     - 16 bits signed
   * - field sum + ``FIELD_BIAS``
     - -32,768 to 2,129,918
     - 23 bits signed
   * - frame sum, extended
     - 0 to 2,097,151
     - 23 bits signed

A 22-bit signed value ends at 2,097,151, which the biased sum passes by up to 32,767, so 23 bits is the least width that holds every case. The field sum and the frame sum are zero-extended to 23 bits, the bias is sign-extended, and the compare is signed.

The rule is taken as ``S < F - B``, which is exact in 23 bits and still sends a tie to frame. ``F - B`` is registered at the end of ``RESULT_FIELD`` from the frame sum of ``RESULT_FRAME`` and the pair's bias, and ``RESULT_DECIDE`` compares the field sum against it and registers the decision as in release 1.0. So the subtraction and the compare each have a cycle, no state or cycle is added, and the pair time of release 1.0 stands (971 cycles). A first version added and compared in ``RESULT_DECIDE`` alone. Its patched synthesis put 28 gates between the pair's copy and the decision register, and in the ECO trials d2 to d4 that path missed by 4.4 to 8.0 ns (``runs/d-decision-eco.rst``).

Registers
~~~~~~~~~

``DECISION`` travels with ``LAMBDA`` in the one held word of the configuration crossing, which grows from 8 to 26 bits, and the sequencer copies both when a pair starts. One word means a pair can never take ``LAMBDA`` from one send and ``DECISION`` from the next. The existing bound between the two clocks (one ``clk`` period, section Crossings) covers the wider word without a new constraint. The decision unit takes its own copy of the sequencer's copy one cycle later. The sequencer sits in the west of the band between the bank rows and the decision unit in the east, and the copy is still from one pair's start to the next, so the way across gets a cycle of its own and the compare starts beside its inputs.

.. list-table::
   :header-rows: 1

   * - place
     - clock
     - new flops
   * - ``DECISION`` register in ``kfme_apb``, behind three gates of its own (bytes 0, 2 and 3)
     - ``pclk``
     - 18
   * - held word of the configuration crossing (``config_cdc.held``)
     - ``pclk``
     - 18
   * - destination word of the crossing (``config_cdc.dst_data``)
     - ``clk``
     - 18
   * - pair copy in the sequencer (``seq.decision_control``)
     - ``clk``
     - 18
   * - the decision unit's copy of it (``decision.pair_control``)
     - ``clk``
     - 18
   * - frame sum less ``FIELD_BIAS`` (``decision.frame_threshold``)
     - ``clk``
     - 23
   * - read data bits 16, 19, 20, 21, 23, 26, 28, 29 and 31 (``apb_prdata``)
     - ``pclk``
     - 9
   * - total
     -
     - 122

In release 1.0 bits 31:16 of the read data carry only the upper half of ``ID`` (``0x4B46``), so the nine bits that are 0 there were constant and synthesis removed their flops. ``FIELD_BIAS`` makes all sixteen live, and the seven others already exist. The patched synthesis by the frozen script (``make decision-synth``) gives 13,802 flops against 13,680 in the frozen synthesis, 122 more. Result beat 0 bit 19 is an existing bit of the east register and adds no flop.

Functional ECO
~~~~~~~~~~~~~~

Stage ``13_decision`` (``make decision-eco``) works on a copy of stage 12's database in five steps.

1. make applies the RTL patch to a copy of ``rtl/`` and the testbench patch to a copy of ``tb/``, under ``build/kfme/decision``. The model and the case generator learn ``DECISION`` with its reset value as default, so the cases of release 1.0 stay as they are. The testbench patch moves the unmapped-address check of the ``config`` run from ``0x008`` to an address that stays unmapped and adds ``DECISION`` to the reset-value and byte-strobe checks.
2. The patched RTL is synthesized by the frozen synthesis script and settings, with register names kept.
3. A script finds the difference between the patched synthesis and the frozen one (``1_synth.v``). Synthesis names every cell and net other than the registers by a counter, so a name such as ``_123456_`` is a different gate in the two netlists and in the routed database, and nothing may be matched or connected by such a name. The script builds the logic cone of every register input and output port, keyed on the register or port name, and compares the cones of the two netlists by function. A cone that differs or is new is changed. Every inserted cell and net gets a prefix that no name in the database has. New logic connects to the routed database only at register outputs, ports and nets proved equivalent to a net of the patched cone. Such a net is the output of a frozen synthesis cell that the database still holds under its synthesis name, with the same function over the same registers and ports (equal structure, or a proof by ABC's ``cec``), since the flow only sizes, buffers, clones and swaps pins of such a cell. That takes the sequencer's pair-start condition, the read enables and the test-mode reset multiplexers instead of copying them. A cell is removed only when its whole fan-out lies in changed cones, and a frozen cell that feeds a reused net is never removed. Logic that has no such equivalent is copied into the new cone, and the original is left in place for the unchanged cones that use it. The script proves its own result before the database is touched: the frozen netlist with the patch applied, swept of dead cells, must equal the patched synthesis on every cone. No cell is placed or connected by hand.
4. New cells are placed beside the cells they connect to and legalized with every unchanged cell locked. A new register starts beside the register of its name that is nearest the centre of the others (``config_cdc.held[8]`` beside ``held[0]`` to ``held[7]``), or else beside the cells that its outputs reach, or else, when only new registers read it, at the driver of the net that every bit reads whose slack is least, with its input stage beside it, or else beside a register of its unit. The sequencer's copy of ``DECISION`` has no net that every bit reads (ABC builds some bits' load enable from the inverse), so it stands by its unit's centre, and its output has a whole cycle to reach the decision unit's copy. The rest of the new logic settles between the cells that it connects to. An input read only by the new logic (write data bits 16 to 31, strobes 2 and 3) and each read data bit that was tied get a ``sg13g2_buf_1`` at their pin, as every port of the frozen block has. New pins on a reset, scan enable, load enable or port net join that buffer tree in groups of at most 7 within 200 um, each on a net of the tree that has a load to spare under the fanout limit of 8 and had at least 0.3 ns of setup slack before the patch (for reset and scan enable pins the nearest, for data pins the one where the signal arrives first, counting 0.5 ns/mm of wire), and a group larger than that net's spare loads gets a ``sg13g2_buf_2`` of its own there. A tied pin goes to the nearest tie cell's net with a load to spare. The loads of a new cell that drives more than 8 (ABC's netlist drives them through buffers that the difference reads as wires), and any net still over the limit, go to ``sg13g2_buf_2`` buffers of at most 7 loads each, never one behind another. A port buffer's input stays on its port. The clock tree's leaves take at most 8 sinks and a gate copy at most 5 registers within 40 um (section Clock tree), so a group of 18 new flops cannot hang on an existing leaf. The stage adds leaf buffers and gate copies for each new group, hangs them on the node that feeds the group's neighbouring leaves and balances them to those leaves. A node keeps to the fanout limit too: where it has no load to spare, the new leaves hang on a copy of its buffer on the same input, placed at their centre, or, where that input is full as well, on the nearest node beside it with a load to spare. ``DECISION`` has gates of its own, enabled by its write, and does not share ``LAMBDA``'s gate. Nothing else in the tree changes. The released ECO block has 48 ps of skew (0.552 ns against 0.6 ns) and 134 ps of insertion (2.566 ns against 2.7 ns) left at the slow corner, so a new leaf must land between the earliest and the latest sink, and the clock report in ``func`` and ``shift`` decides. New flops are scan flops. All ``pclk`` flops sit on chain 0, which starts at the southwest corner, so putting each new flop in the chain nearest it would take chain 0 from 1,710 to about 1,755 flops, over the 2% bar (1,744 against chains of 1,710). After insertion the chain boundaries move along the existing serpentine until the eight chains are equal within one flop (13,802 flops give two chains of 1,726 and six of 1,725), still with no chain ending on a synchronizer's first stage. That rewires only the scan inputs at the boundaries and around the new flops and the ends toward ``scan_in`` and ``scan_out``, and the chain list for the shift simulation is written again. A flop that becomes the last of its chain drives the old way to ``scan_out`` through an ``sg13g2_buf_1`` of its own, so that its own loads do not carry the wire to the south pins.
5. The stage routes the patch incrementally with every unchanged cell locked and extracts it. It then repairs in rounds on its own extraction with the kit-update ECO's procedures (``flow/eco_repair.tcl``): sizing, hold, capture hold listed in sessions of their own, and a buffer at every slow driver on a path below the margin, since ``repair_timing``'s own buffering stopped on the routed layout (RSZ-0074). It repairs antennas, fills and writes the views as the kit-update ECO does, at both corners and in ``func``, ``shift`` and capture.

The sign-off configuration is ``signoff/kfme_decision_eco.toml`` (``kfme_decision_eco``). It includes the same locked limits and the derived kit's corners and cell LEF as the kit-update ECO's configuration, names the patched synthesis and stage 13's database and GDS, and runs the bench, coverage and mutants on the patched RTL and testbench. Its frozen table starts from stage 12's database and keeps ports, pins, pin order and outline, since the logic changes by design. The stage has the kit-update ECO's own checks: the clock report at each corner and mode, hold buffers, capture hold, the scan shift simulation on the new chain list, the changed-instance count and the banned cells.

Budget
~~~~~~

The changed cells, clock cells included, may be at most 1% of stage 12's 110,328 instances, so 1,103 (the configuration's own goal). The change needs the 122 flops, the 23-bit subtraction and compare (the kit has no full-adder cell, so on the order of a hundred gates), the read multiplexer and gate enables of ``DECISION``, three clock gates with their copies, the leaf buffers, the port buffers and the cells that the old compare leaves behind. We expect a few hundred changed cells, well under the goal (an estimate). Every target of the specification holds for the result, no SRAM, pin or unchanged cell moves, and no banned cell appears. The run record of stage 13 gives the changed cells by kind, the clock figures, the chain lengths and the slack before and after.

Release 1.2
-----------

Release 1.2 mends two faults that releases 1.0 and 1.1 share, and changes nothing else. In both, the fill hands its data beats to the reference store one at a time in arrival order, and the store holds a beat while its bank is read, so a beat for a bank being read stops every later beat, even those for free banks. A fill whose order follows the banks being read then gets in only in their free cycles, and a pair takes 1,143 to 1,176 cycles (1,143 to 1,160 with the beats that follow the reads cycle by cycle, 1,151 to 1,176 with those that hold to them for whole passes, bench runs). The second fault is at the entry to test mode. The sequencer flushes the west and north beat buffers one edge after the request, before a last beat taken at that edge has reached its packet or fill check, so a malformed input that ends then is counted in ``TEST_DROPS`` instead of ``WEST_DROPS`` or ``NORTH_DROPS``.

As in release 1.1, the change is a set of patches in ``eco/`` (``r12_rtl.patch``, ``r12_tb.patch``), which make applies to copies of release 1.1's patched sources under ``build/kfme/r12``. The RTL changes ``kfme_fill``, ``kfme_ref_store``, ``kfme_luma_interp``, ``kfme_seq``, ``kfme_west`` and their connections in ``kfme``.

Write queue and stored placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill still checks beats in arrival order from its two-entry beat buffer. A checked data beat goes into a write queue of four entries, each behind a clock gate of its own, and each cycle the oldest entry whose bank is not read in that cycle is written. The store tells the fill which banks are read (``bank_busy``) instead of whether one bank is free. Taking the oldest writable entry keeps two beats to the same word in arrival order, since both wait on the same bank. A half turns ready once its fill has passed the check and none of its words is left in the queue, which costs one cycle: the workload run gives 972 cycles where release 1.1 gives 971.

A queue alone does not bound the fill for every order. With the words stored as the fill names them, a field candidate's whole luma window is in its reference field's parity, so a field pass reads both banks of that parity in 44 of its 64 cycles. An order that offers only the banks being read fills any short queue with their words, after which the port takes a beat only in their free cycles. With an eight-entry queue, the bench's order that holds to the banks being read for whole passes gives one pair every 1,076.1, 1,102.0 and 1,121.4 cycles with each fill 0, 20 and 40 cycles after the pair before, and the fill queue's cycle model bounds the last write at 1,145 to 1,172 cycles from the pair's start; about 28 entries would be needed.

So release 1.2 stores the luma words of a field candidate's odd window lines in the other parity, at the same word of the bank of the same column: line ``L`` of candidates 2 and 5 is in the even parity when ``L`` is even and in the odd parity when ``L`` is odd, and the other way round for candidates 3 and 4, each at its bank line of section Reference store (``22 + L`` or ``44 + L``). Every luma pass then reads the two parities on alternate window lines, each in at most 22 of its 64 cycles, as frame passes always did. The fill finds such a word from its address alone: word ``a`` of luma bank ``b`` has index ``n = 2 a + b[0]`` and is on bank line ``n / 3``, which is a field line for ``a`` from 33 to 98 and odd when ``n mod 6``, that is ``2 (a mod 3) + b[0]``, is 3 or more. The interpolator reads a field candidate's line ``L`` from its reference parity xor ``L[0]``. Frame candidates, chroma and words past the layout keep their addresses, and the SRAM test port sees the words as stored. The field chroma rounds still read both chroma banks for 72 cycles in a row.

The cycle model (``model/fill_queue.py``) runs against the read enables of the workload pairs, which a harness outside the bench (``model/fill_queue_tb.sv``) dumps from the RTL, holds each word by the bank that stores it, and bounds the last write over every order of the beats, with no limit on the words of each bank, by a search over the queue's contents by bank group. The same harness replays the model's orders on the RTL. ``make fill-model`` prints every figure below.

.. list-table::
   :header-rows: 1

   * - queue entries
     - last write, cycles from the pair's start (bound), header at cycle 0
     - header at 20
     - header at 40
   * - 3
     - 1,059
     - 1,071
     - 1,083
   * - 4
     - 1,016
     - 1,030
     - 1,043
   * - 8
     - 1,016
     - 1,030
     - 1,043

Four entries hold the fill of every order within 1,043 cycles of the pair's start with the header 40 cycles in, and more entries gain nothing, so the queue has four; the synthesis of release 1.2 is 1,382,854 um2 without ABC's buffers and 86,643 cells, where the eight-entry queue with the old placement gave 1,403,672 um2 and 87,338 cells (runs r6 and r5). A half turns ready one cycle after its last write and the next pair starts within a few cycles of that, so every order keeps to one pair per 1,080 cycles. Fills in fixed orders (by candidate with its chroma, by bank, by window line, by column, field candidates first) with their header 0 to 320 cycles into a pair take at most 892 cycles from the header to the last beat, the order that offers the banks read in each cycle takes 639 cycles, and a local search on the model (60,000 fills) finds none over 976 cycles; ``make fill-worst`` replays the search's worst order on the RTL at one pair every 996.9 cycles. The bench's order that holds to the banks being read gives 971.0 cycles a pair at 0, 20 and 40 cycles (section Tests).

The write request leaves the queue through a select on the read enables instead of from a register, and the stored bank is found between the beat buffer and the queue.

Entry to test mode
~~~~~~~~~~~~~~~~~~

On a test request in idle the sequencer now waits in a state of its own (``PAIR_DRAIN``) with the ports closed until both beat buffers are empty, and only then flushes. Every beat taken before the ports closed has then passed its check, so a malformed input is counted as a drop and a well-formed one, complete or not, in ``TEST_DROPS``. ``mt_ready`` rises 2 to 4 cycles after edge k + 2 from idle, where release 1.1 took 1, and 6 cycles after the last result beat of a pair in progress, where it took 5 (bench runs; by reading, at most 5 from idle, since two source beats take 4 cycles through the west parser). Both stay within the interface's 8 cycles.

Tests
~~~~~

Sign-off takes at most 12 bench runs, which release 1.1 already has, so the new tests ride in two of them. ``stalls`` then streams ten pairs with each fill in layout order, ten with each data beat chosen from the banks being read at that cycle of the pair (starting 0 or 20 cycles after the pair), and ten at each of 0, 20 and 40 cycles after the pair with the order that holds to the banks being read for whole passes: in a field pass a word of its parity's banks, in a frame pass and in the frame chroma rounds of the group with more words left as they begin, in the field chroma rounds a chroma word, else a word at random. It then runs eleven fixed 1,080-cycle slots, three in layout order, four following the banks being read and four holding to them. It fails when the mean period of the last seven pairs is over 1,080 cycles or a slot's inputs are not in by cycle 1,060. On release 1.1's RTL the hold order gives 1,151.4, 1,163.4 and 1,176.4 cycles a pair, on release 1.2's RTL with the eight-entry queue and the old placement 1,076.1, 1,102.0 and 1,121.4 (slot inputs 1,072 to 1,074 cycles), and both fail; on release 1.2's RTL it gives 971.0 cycles a pair at each start and at most 725 cycles of slot inputs. ``memtest`` then enters test mode with a malformed west packet and a malformed fill whose last beat is taken at edge k - 1, k and k + 1, and well-formed ones ending at k and k + 1, and checks the three drop counters after each, then scores a pair; its read back of a filled window expects the words where release 1.2 stores them. Both runs fail on release 1.1's RTL and pass on release 1.2's. The pair start that the fill order follows is found from the ports (three edges after the later of the previous result's ``e_last`` and the pair's last input beats), since sign-off's bench check allows no reference into the design.

Layout
~~~~~~

Release 1.2 is implemented again from its sources by the frozen flow, from synthesis in the kit as installed, in ``build/kfme_r12`` at 8 threads (``make r12-flow``), and taken into the derived kit by the kit-update ECO (``make r12-kit``), as the released block was, so that the floorplan, grid, trunk, H-tree and scan architecture are the same. A settings overlay (``flow/settings_r12.tcl``) holds twelve changes, and the kit-update ECO two more. The floorplan takes every pin box from the 1.x floorplan's list (``flow/pins_1x.txt``): the pin placer places the south pins by the netlist, and on release 1.2's netlist it moved 138 of them (run r2), which the frozen table of sign-off does not allow. The first global route of release 1.1's design from synthesis (run r0) overflowed in the chimney above the south pins and at the source pair's channel mouth, and its global route then stopped on the incremental route after the first repair, so global placement now keeps the chimney at 30% density, and the incremental routes allow overflow as release 2.0's do. On the same synthesis this left no overflow anywhere and setup at -0.42 ns at global route (run r0k). The keep-out holds for global placement alone: detailed placement takes a placement blockage as full, and in run r1, which kept it, the chimney was emptied and the port buffers piled against its top edge at up to 100% utilization, where detailed routing took 35 passes. The SRAM clock pins are tapped 0.1 ns ahead of their regions instead of 0.2 ns, and the closure ECO clocks no register after the latest register clock, for the skew with OCV (Clock tree). Two change the tree above the builder (``flow/cts.tcl``). The sinks in the channel between the source SRAMs take a tap of their own in the channel (``cts_channel_gap``): in run r2 the builder hung them on leaves of the tap above ``src_store.slot[0]``, whose nets ran round the SRAM, and they were the latest sinks and the 178 ps clock-pin slew at the typical corner. And each SRAM and clock-mux feed sits beside the H-tree node that drives it, with its own net carrying the wire to its load (``cts_feeds_at_node``): in r2 the west nodes of the last level drove five SRAM feeds at their SRAMs, their routed nets carried 1.35 to 1.40 times the capacitance that placement estimated (the east ones 0.81 to 0.94), and the west taps came out 0.06 to 0.11 ns later than the tree stage balanced them. Two more act in the tree stage, from r3's extracted layout. The builder's buffers that drive more than the fanout limit of 8 are split before the balancing (``cts_split_fanout``), as the closure ECO split them after routing. And in shift, where the APB registers run on ``clk`` through the clock mux, the registers below the mux are balanced against the taps: on r3 they were the latest sinks in shift (skew with OCV 0.670 ns against 0.573 ns in func), so with the scan controls held high the stage sets their mean arrival 0.1 ns ahead of the latest tap mean, moving the mux feed one level up the H-tree where it is later than that, then adding buffers ahead of it while it is early (``cts_mux_balance``, ``cts_mux_early``). The global route's hold repair sees the data inputs on ``clk`` 0.12 ns earlier, and its buffers move beside their loads (``grt_port_hold_margin``): on r3 the SRAM test port's registers, repaired there to 0.05 ns, lost 0.10 ns of hold to their clock on the extracted layout. The hold buffers of the closure and kit ECOs move beside their loads (``eco_hold_at_loads``): the hold repair places them at the driver, and in run r3 the buffers at the SRAM test port's input buffers took the ports' wires through the chimney above the south pins, where the closure ECO's detailed route did not converge. On r3's third start of the closure ECO the move alone did not cure it: the nets that the round reroutes still kept 404 of overflow in the chimney. The kit-update ECO lists the SRAM clock pins to tap later by their skew with OCV too (``flow/sram_clocks.tcl``). In its first round the kit-update ECO also puts one buffer ahead of every leaf of ``clk`` that reaches a register more than 0.41 ns before the latest register clock (``kit_lift_target``, ``flow/skew.tcl``), where the leaf's latest register stays below the latest and its registers keep setup on the paths that they launch: the kit update's wire capacitance takes the latest sinks later by more than the earliest, and r4's extraction before the closure ECO, at 1.1 times the capacitance, read 0.613 ns of skew with OCV against 0.585 ns. Two more act in the kit-update ECO, from run r5, the first layout with the diodes at the SRAMs' edges. Its first round lifted early leaves and tapped an SRAM clock later, and a shift and capture endpoint that the start extraction had at +0.017 ns ended at -0.006 ns (-0.016 ns at sign-off), since the ECO's session times func alone and padded capture hold from the start's list only. Each round's extraction is now timed in capture at both corners in sessions of their own, the next round pads what they list, and every list takes the endpoints below 30 ps, the pad margin, rather than below zero. And r5 ended at 2.721 ns of clock insertion with OCV (2.651 ns after its closure ECO) at the source SRAMs' data registers below the channel's tap; a sink later than 2.66 ns on the start extraction (``KIT_TRIM_AIM``, ``mk/r12.mk``) has the tree stage's balance buffer nearest it taken out, where the buffer's subtree stays above the clock's earliest sink and its registers keep setup of the buffer's delay (``trim_late_taps``, ``flow/skew.tcl``). The closure and kit-update ECOs, the kit's timing sessions, the capture listings on an extraction and the capture hold check read the extraction before the SDC and again after it, so that each port budget counts from the register nearest the mean clock arrival of the extracted tree, as the hand-off views do: read before any parasitics, the SDC chose that register on arrivals without wire delay, and on r7's stage before the closure ECO the worst path from an input (``mt_wen``) read 41 ps better in the ECO's session of both corners than in a session of the slow corner alone with the extraction first, and 57 ps worse in the kit's former timing session (``scripts/port_reference.tcl``). The sign-off configuration is ``signoff/kfme_r12.toml`` (``kfme_r12``): the derived kit, the patched synthesis, the kit ECO's layout, and a frozen table from the 1.x floorplan that keeps ports, pins, pin order and outline.

Release 2.0 waits for release 1.2 and is to take its sources.

Release 2.0
-----------

Release 1.1's block to integrate is three ECOs deep on a layout placed and routed in the kit as first installed: the closure ECO, the kit-update ECO and the decision ECO. It has no spare cells, so no later change can be taken as a metal-only ECO, and its release build takes 6 h 22 min (the decision ECO stage alone 8,252 s), so no further ECO stage fits in one build on the 15 cores within a session. The next tape-out takes the updated kit as its kit. Release 2.0 therefore implements release 1.1's design again from its sources, in the updated kit from the first stage and with spare cells in the base layers, as a drop-in replacement for the decision ECO block: the same top module, ports, outline, pin shapes, sides and order, port budgets and SDC of both modes, SRAM places and orientations, bank rows and gaps, power grid, clock trunk and H-tree, gate copies, shared tie cells and scan architecture (eight chains on the serpentine from the southwest corner), and the function of release 1.1. There is no RTL or testbench change.

Sources and build
~~~~~~~~~~~~~~~~~

The sources are the frozen RTL, testbench and design file with the patches of ``eco/`` applied, as release 1.1 has them (``build/kfme/decision``, written by ``make decision-sources``). The 2.0 flow runs the frozen flow's stage scripts, with the frozen stage names, in its own build folder ``build/kfme_v2`` (``make v2-place``, ``make v2-flow``, ``make signoff-v2``; ``mk/v2.mk``). Every value that 2.0 changes is a variable of ``flow/settings.tcl`` whose default is the 1.x value, and ``flow/settings_v2.tcl``, sourced at the end of the settings when make names it, sets 2.0's values. The 1.x builds name no such file and read the defaults, so their stages and results stay as they were. 2.0 runs at 6 threads (``V2_THREADS``), its own fixed count, and the frozen flow keeps its 8.

Kit from the first stage
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/derive_kit.py`` writes the updated kit into ``build/kfme_v2/kit`` as it does for the kit-update ECO: the three delay cells and ``sg13g2_mux4_1`` left out of the standard-cell Liberty of every corner and of the cell LEF, and the wire capacitance on Metal1 to Metal5 times 1.1 in the extraction rules and in the flow's wire RC. Synthesis maps to the derived slow Liberty, every OpenROAD stage reads the derived Liberty and LEF and estimates wires with the derived RC, and the flow's own extraction uses the derived rules. Sign-off's configuration ``signoff/kfme_v2.toml`` (``kfme_v2``) names the same Liberty, LEF and rules for its corners. The banned cells are not in the libraries, so only the clock gates, the hold cell and ``sg13g2_dfrbp_2`` stay on the dont-use list.

The patched synthesis by the frozen script in the derived kit (``build/kfme_v2/1_synth.v``, the configuration's ``files.synth``) has 86,096 cells and 1,367,796 um2 with ABC's buffers left out, against 85,695 cells and 1,358,339 um2 for the frozen synthesis, and 13,802 flops after the scan swap against 13,680. The floorplan check reads a start utilization of 53.9% (1,368,209 um2 of synthesized cells and the SRAMs), within its band of 53% plus or minus one point, so the frozen outline stays, as the specification's die-area goal requires.

Reserve for later ECOs
~~~~~~~~~~~~~~~~~~~~~~

The frozen block kept 0.15 ns of setup at the slow corner for the kit update, which took it to +0.024 ns (k7). 2.0 is already in the updated kit, so that reserve goes, and a smaller one is kept for later metal-only ECOs: the closure aims at +0.05 ns of setup and +0.02 ns of hold at sign-off's worst corner and mode, and at 2.65 ns of insertion and 0.57 ns of skew over every sink at every corner and mode. The largest change so far, the decision ECO, moved insertion by 22 ps (2.566 to 2.588 ns) and skew by 17 ps (0.552 to 0.569 ns) on the released block, so the 50 ps and 30 ps left under the limits of 2.7 and 0.6 ns hold about two changes of that size, and a metal-only ECO that only uses spare flops adds no tree cell at all. The closure ECO repairs setup to 0.10 ns (``eco_setup_margin``), which leaves 0.05 ns for the difference between its own extraction and sign-off's, and hold to 0.02 ns as in 1.x. The clock report (``scripts/clock_report.tcl``) judges the clock aims beside the limits, as items of their own.

Two closure changes keep the tree within the aims, as the design review's reading of change 2 asks (R28). The closure ECO's useful skew clocks no register after the latest register clock at the start of its round (``eco_skew_bound``); unbounded it took n5s's latest sink from 2.491 to 2.680 ns. And its first round taps later each SRAM clock pin whose skew to the latest sink, judged with OCV as the clock report judges it, is over 0.54 ns (``eco_sram_clock_target``, 30 ps under the skew aim as the kit-update ECO kept 30 ps under the limit), with the kit-update ECO's procedure (``flow/sram_clocks.tcl``): the pins are listed on the start's extraction in a session of the slow corner alone, as the clock report times them, and each gets ``sg13g2_buf_1`` stages while the SRAM's outputs keep 0.3 ns of setup.

Spare cells
~~~~~~~~~~~

A spare cluster is 17 cells in one piece of row, 79.2 um long and 299 um2 (``flow/spares.tcl``):

.. list-table::
   :header-rows: 1

   * - cells
     - kind in the name
     - inputs tied to
   * - two ``sg13g2_sdfrbp_1``
     - ``sdfrbp0``, ``sdfrbp1``
     - ``RESET_B`` high; ``D``, ``SCD``, ``SCE`` low; ``CLK`` on the cluster's gate
   * - one ``sg13g2_slgcp_1``
     - ``slgcp0``
     - ``GATE``, ``SCE`` low; ``CLK`` on ``clk``'s tree
   * - two each of ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - ``inv0``, ``inv1``, ``nand20``, ``nand21``, ``nor20``, ``nor21``
     - low
   * - one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - ``a21oi0``, ``o21ai0``, ``mux20``, ``xor20``, ``buf0``
     - low
   * - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - ``tielo0``, ``tielo1``, ``tiehi0``
     - (15, 15 and 2 pins)

Every cell is named ``spare_<cluster>_<kind><n>``, the cluster by its column and row of the grid (``spare_x03y02_nand21``). The mix is the one first planned, and it covers the kinds that the synthesized netlist uses most: after the 13,802 flops come ``sg13g2_nand2_1`` (15,934), ``sg13g2_xnor2_1`` (8,250, which an ECO makes from an ``xor2`` and an inverter), ``sg13g2_inv_1`` (8,120), ``sg13g2_o21ai_1`` (6,960), ``sg13g2_xor2_1`` (6,618), ``sg13g2_nor2_1`` (5,986) and ``sg13g2_a21oi_1`` (5,166). The inverters are ``inv_2`` and the buffer ``buf_4`` so that a spare can drive the longer wire of an ECO. We kept the mix. Every spare input is tied to its own cluster's ties (32 pins: the flops' ``RESET_B`` high, the rest low), every output but the gate's ``GCLK`` is open, and the two flops are clocked by the cluster's gate, whose clock pin is a sink of ``clk``'s tree below its tap like every gate copy. With its enables tied low the gate passes no clock, so the spare flops are still and have no arrival in timing. The clusters are created fixed after the read-data registers are pinned and before global placement, so the placer spreads the logic around them. Every spare cell but the flops and the gate is dont-touch, as are the tie nets, once the supplies are connected: the tree builder must connect the gate, and a dont-touch flop would stop it. ``repair_tie_fanout`` leaves dont-touch ties alone (a trial on n7's placement kept a dont-touch tie with its three loads), and the tie sharing, the gate copies, stitching, the tree's balance, the floorplan check's chain item and the scan netlist leave ``spare_*`` out (review R27, R30).

A metal-only ECO uses the spares by changing only metal and vias: it cuts a spare input from its tie net and joins it to a net of the change, and joins an open output to the loads. A spare flop becomes a working register by joining its gate's ``GATE`` to the cluster's tie-high net (``spare_<cluster>_tiehi0_net``, beside it in the same row): the gate then passes the clock, and the flop is a clocked register balanced with the registers of its tap, with no tree cell added. The spare flops stay off the chains, so a spare flop put to use is not scanned unless the ECO also threads its ``SCD`` into a chain.

The clusters stand at the centres of an 11 by 6 grid over the band between the bank rows (steps of 223.6 um across and 214.6 um up, from the core's width and the band between the rows). A cluster whose row piece, widened by 40 um, meets a macro's box or leaves the band or the core is left out: the source pair at the west edge takes four (``x00y02``, ``x01y02``, ``x00y03``, ``x01y03``), so 62 clusters stand, 1,054 cells and 18,556 um2, 0.49 points of the core. None stands in the gaps, the halos or the pin region of the west edge.

The count was set on the first placement with spares (run w1) from its utilization and congestion map, against the floorplan check's placed ceiling of 68% (review R26). w1 read 63.5% placed and 68.0% after the tree (1,895,663 um2 of cells and 658,060 um2 of SRAM over the 3,756,000 um2 core), where n8 read 62.6% and 66.8%; the spares are 0.49 points of that, and the patched design, the derived kit and their repairs the rest. The closure ECO added 7,800 um2 to n8 after its tree, so w1's final layout would read about 68.2%, over the ceiling, and about 67.7% without the spares. The ceiling is there for signal routing on Metal2 to Metal5, and a spare cluster carries almost no signal wire: three tie nets within its own 79 um of row and one clock pin. w1's first global route, with the 62 clusters in place, ended with no overflow on any layer, using 48.3% of Metal2 and 47.5% of Metal3 (n8: 46.4% and 44.8%), so its congestion map has no overflowing gcell, at the clusters or anywhere else. The 2.0 settings therefore raise the ceiling by the spares' share, to 68.5% (``utilization_ceiling``), and keep 62 clusters. 128 clusters on a 150 um grid would add another 66 clusters, about 19,800 um2 or half a point more, which neither the old ceiling nor the raised one leaves room for.

Clock tree
~~~~~~~~~~

The tree is 1.x's: the trunk and H-tree of ``sg13g2_buf_16``, the gate copies of at most five registers within 40 um, the tree builder below each tap with leaves of at most 8 sinks, the taps balanced on the slow late arrival and the SRAM clock pins 0.2 ns ahead of their region. In the frozen block's sign-off power table the clock network is 76% of 151.1 mW: the flops' 67.3 mW, the tree's buffers about 30 mW (the 1,085 leaves 17.9 mW of it) and the 3,331 gate copies 16.8 mW. The tree builder chose from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in 1.x; in 2.0 ``sg13g2_buf_2`` joins its list (``cts_buffers``), so that a leaf takes the smallest buffer that keeps the 150 ps clock-pin slew for its load. The tree builder still chose ``sg13g2_buf_8`` for all 1,056 leaves and 671 other buffers of w1's tree, as it had for n8's. So the tree stage now sizes the leaves itself after the builder (``leaf_buffers``, ``flow/cts.tcl``): each leaf takes the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` whose slew at every load stays within 0.12 ns at the slow corner on placement parasitics, which leaves 30 ps under the limit for the routed wire. In w3 that gave 402 leaves of ``buf_2``, 648 of ``buf_4`` and 6 of ``buf_8``, and 11,000 um2 less cell area than w1 after the tree. The sizing comes before the tree's balancing, which then sees the leaves' own delays. On placement parasitics the taps' means after balancing were 2.309 to 2.363 ns in w1 and 2.356 to 2.416 ns in w3, so the smaller leaves cost about 50 ps of insertion. On w3's extraction the whole tree stood about 0.25 ns later than n8's, with 2.748 ns of insertion against the limit of 2.7 ns, mostly above the taps: the trunk's first segment was routed over the south bank row rather than up the west gap, and the long clock wires carry the derived kit's capacitance. Below the taps w3 took about as long as n8, but a ``buf_4`` leaf gave 0.150 ns of slew at its gate copy and the copy 0.153 ns at its registers, where ``buf_8`` leaves gave 0.04 ns at the copies: the target on placement parasitics did not allow for the gate copies behind a slower leaf. The next run holds the trunk on its planned path and sizes only leaves whose loads are registers (``runs/w-release-2-0.rst``).

Trunk rule
~~~~~~~~~~

Run n2 gave the trunk and H-tree nets a non-default rule of twice the minimum width and spacing on Metal4 and Metal5 (0.4 um wide, 0.42 um apart), and the detailed router left 12 of the 21 nets in pieces with 16 minimum-area shapes on them (``M4.d`` 3, ``M5.d`` 13), reporting neither; sign-off's LVS and routing checks found them. n2's record keeps the count, the layers and the verdict, but not which nets opened or where, and n2's database is no longer on the machine, so the reading could not go further than that. Wires drawn before signal routing do not hold, since the router moves them (review R31). 2.0 makes one attempt with ``create_ndr`` and ``assign_ndr`` at the same width and spacing, put on every net that a trunk, H-tree or tap-balance buffer drives and on ``clk`` once the taps are balanced (24 nets), in a trial build of its own (``flow/settings_v2_ndr.tcl``, ``build/kfme_v2_ndr``) from the same placement. The trial was to be judged by sign-off's routing and LVS groups (opens and shorts) and the clock report. It did not reach detailed routing (run w2). Its first global route ran all 50 extra congestion iterations and ended with 2 of overflow on Metal5 in the gcells at x 417.6 to 424.8 um and y 748.8 to 763.2 um: the mouth of the 60 um channel between the two source SRAMs at the west edge, where the H-tree net ``clk_htree_3_0_0`` to the west taps crosses the channel's own traffic (the interpolator's window, the SRAM test word and the source SRAM's enables). The router dropped the rule on that net (GRT-0273), and the next incremental global route, after the electrical repair, stopped with GRT-0183 (heap underflow in 3D maze routing) on the trunk net ``clk_trunk_1``. The same placement without the rule (w1) routed globally with no overflow. So the rule failed again, now in global route and at the source channel, and the trunk and H-tree keep the default rule; the integration notes keep the open item on crosstalk and electromigration of those nets.

Sign-off and time
~~~~~~~~~~~~~~~~~

``make signoff`` writes the patched sources and the frozen floorplan first, since 2.0 reads both, and then runs three halves, each with its sign-off and own checks and its own output file: release 2.0 from its sources (``build/kfme_v2/signoff_v2.out``) beside the frozen flow; then, once the frozen closure ECO is done, the frozen layout's sign-off (``build/kfme/signoff_frozen.out``) beside the kit-update ECO and its sign-off (``build/kfme/signoff_kit.out``). The frozen flow keeps 8 threads, so that its results repeat n8 and k8, and 2.0 takes 6 of the 15 cores. The frozen flow alone took 2 h 27 min to its closure ECO and the kit-update ECO 41 min in the release run of 1.1, and 2.0 at 6 threads takes about 3 hours to its closure ECO and an hour of sign-off, so the whole should take about 5 hours from an empty build folder. Release 1.1's decision ECO is superseded by 2.0 as the block to integrate and keeps a target of its own, ``make signoff-1.1``, on the kit-update ECO's result.

2.0's configuration includes the locked limits, starts its frozen table from the frozen floorplan checkpoint (``build/kfme/3_floorplan.odb``, which make rebuilds in minutes) and keeps ports, pins, pin order and outline there, so a moved pin fails sign-off. Its own goal holds ``power_mw`` to at most 157.0, the decision ECO block's sign-off figure. Its own checks are 1.x's (clock insertion and skew over every sink at each corner and mode, with the aims; hold buffers; capture hold; utilization and the floorplan items with the chain item; the scan shift simulation; the four-state reset simulation of the patched RTL; the kit's antenna deck; no banned cell) and the spare check (``scripts/check_spares.tcl``): the count by cluster and kind against the settings, every spare input on its own cluster's tie, every output open, each spare flop on its own cluster's gate and the gate on ``clk``'s tree, no spare flop in a chain and every spare cell fixed. CI runs the spare check on the placed design and on seven bad inputs made in memory (an open input, a loaded output, a flop off its gate, a spare flop feeding a chain, a missing cell, a pin on a foreign tie and a cell left loose), on each of which the item concerned must fail.
