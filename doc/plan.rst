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

A candidate's total is the ``J`` of its refined vector plus its chroma SATD. The frame sum is the totals of candidates 0 and 1. The field sum is the lower total of candidates 2 and 3 plus the lower of 4 and 5, with a tie going to same parity. Field is chosen only when its sum is lower than the frame sum.

Widths: a luma SATD fits 18 bits, a chroma SATD 17, a cost term 15, a total 20 and a sum 21.

Reference store
---------------

Each reference bank is a 256x64 SRAM, split into halves by address bit 7. The fill writes the free half and the scorer reads the half of the pair in progress. All addresses below are within a half (``word``, 0 to 127).

Luma
~~~~

A candidate's luma window is 22 lines of 22 samples, starting three samples left of and three lines above its block at the integer vector. Window column ``k`` is in word ``k >> 3``, pixel ``k & 7``, and pixels 22 and 23 of word 2 are zero.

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

Source store
------------

Each source SRAM is 256x32 and holds one pair, four pixels a word. Luma line ``y`` (0 to 31), pixels ``4 g`` to ``4 g + 3``, is word ``4 y + g``. Cb line ``y`` (0 to 15) is words ``128 + 2 y + g`` and Cr ``160 + 2 y + g``. Each 64-bit west beat is written as two words, low half first.

Schedule
--------

A pass streams the candidate's window in two strips of two block columns (strip ``s`` covers pixels ``8 s`` to ``8 s + 7`` and reads window words ``s`` and ``s + 1``), one window line a read. Each output line of a strip goes to the lanes in two cycles, one block column a cycle, so a strip is exactly 32 lane cycles and a pass 64. Passes follow each other with no gap: the next strip's first window lines are read in the cycles that the current strip leaves free. The pass order is H0, H1, Q0, H2, Q1, H3, Q2, H4, Q3, H5, Q4, Q5, so the best half position of a candidate is known a whole pass before its quarter pass starts.

After the last luma pass, chroma is scored in four rounds: candidate 0, candidate 1, candidates 2 and 3 together, and candidates 4 and 5 together. Each round scores Cb then Cr, each in two block columns of eight lines (nine window line reads each, one read a cycle), so a round is 36 read cycles. In a field round both engines share the source row.

Unit interfaces
---------------

SRAM reads have a latency of three cycles everywhere: a request presented by a unit in cycle ``t`` (enable and address) gives data at that unit's input in cycle ``t + 3``. The store registers the request, the macro is read at the next edge, and the wrapper registers the data at the macro's pins.

The luma interpolator takes pass commands from the sequencer (candidate, half or quarter, best half offset ``(hx, hy)``), reads the four luma banks and the source store by itself, and drives the lanes. In each lane cycle it broadcasts one block column's grid: 3 half-sample rows by 9 half-sample columns, where ``grid[r][c]`` is the sample at ``(row 2 y + cy - 1 + r, column 8 b + cx - 1 + c)`` in half samples from the macroblock origin for output line ``y`` and block column ``b``, and ``(cx, cy)`` is ``(0, 0)`` in a half pass and ``(hx, hy)`` in a quarter pass. Pixel ``p`` of the block column then has its 3x3 neighbourhood in columns ``2 p`` to ``2 p + 2``. With the grid comes the matching 4-pixel source row, the block column, the line within the block, and the first and last cycle of the pass with the pass's candidate and kind. Each lane picks its two samples for each pixel from the table in Positions and samples, forms the residual, transforms one row a cycle and keeps a partial transform for each of the two block columns of the strip. At the end of a pass all lanes hand their SATD to the decision unit together, tagged with the candidate and pass kind.
