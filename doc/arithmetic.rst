Arithmetic
==========

These definitions are exact. The reference model and the RTL both follow
them bit for bit. Phases are fractions of a turn in two's complement
arithmetic modulo the word width, so 2^16 is one turn in a 16-bit phase.
``>>>`` is an arithmetic shift right, which rounds towards minus infinity.

Arc tangent table
-----------------

``atan[i] = round(65536 · atan(2^-i) / 2π)`` for i = 0 to 15:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
The CORDIC gain over 16 iterations is K = 1.64676.

Vectoring CORDIC
----------------

Input I and Q are the signed halves of ``cell_in_iq``. The working
registers x and y are 20-bit signed and z is 16-bit.

1. ``x = 4·I``, ``y = 4·Q``, ``z = 0``. If I < 0, then ``x = −4·I``,
   ``y = −4·Q`` and ``z = 0x8000``.
2. For i = 0 to 15: if y ≥ 0, then ``x += y >>> i``, ``y −= x_old >>> i``,
   ``z += atan[i]``; otherwise ``x −= y >>> i``, ``y += x_old >>> i``,
   ``z −= atan[i]``. ``x_old`` is x before the step.
3. Magnitude is ``min(x >>> 3, 65535)``, that is ``K·|cell|/2``. Phase is z.

The pipeline has eight register stages of two iterations each. Three
iterations of a 20-bit add and select take about 9 ns at the slow corner
(first synthesis of the full design), so two is the most that fits the
8.203 ns period. The pre-rotation costs no stage of its own: the negation's
carry-in joins the first iteration's adders, and the sign of y for
iteration 0 follows from Q directly.

No iteration reads z, so the stages carry the fold and the direction of
each iteration instead of z, and the last stage forms the phase as the
fold's half turn less the sum of all table entries plus twice the entries
of the iterations that added theirs. The sum is taken modulo 2^16 like z,
so it is the same phase bit for bit.

The stages also keep only the bits of y that it can reach. With
``u = x >>> i`` before iteration i, ``|y| ≤ 2u + i`` holds from iteration 1
on: it holds at iteration 1 because ``|y| ≤ x`` there, an iteration leaves
``|y| ≤ u + c`` from ``|y| ≤ 2u + c``, and the next u is at least half of
this one, rounded down. Since x stays below 2^19, stage k (k = 2 to 7) keeps
22 − 2k bits of y, and stage 1 keeps 19 because ``|y|`` is at most 4·32768
there. Each stage reads y back sign-extended.

The bank entry of a cell is ``{magnitude[15:0], phase[15:0]}`` at the
address given by its carrier.

Correlator
----------

Pass p gives lane j the offset ``d = p·LANES + j − 32``. A pass reads bank
addresses m = 0 to 511 in order and broadcasts the stored phase φ(m) in
*H* = 3 slope copies. Copy h carries ``φ_h(m) = φ(m) − acc_h(m)`` (16 bits),
where ``acc_h`` starts at 0 for m = 0 and adds the copy's slope word
``s_h`` at each address, so ``acc_h(m) = s_h·m`` modulo 2^16. The slope
words, in 2^-16 turn a carrier, are:

===== ======== ===========================
copy  ``s_h``  slope (turn a carrier)
===== ======== ===========================
0     0        0
1     +1769    +0.02699
2     −1769    −0.02699
===== ======== ===========================

Lane j takes at m the copies φ_h(m) and the pattern word ``P(m − d)`` of
the context's standard. An address outside 0 to 511 counts as a word with
its flag clear. A lane whose d exceeds +31 is masked and takes part in
nothing.

Each lane keeps, per copy, ``last_h`` (16 bits), and accumulators
``C_cos_h`` and ``C_sin_h`` (18-bit signed), and one flag ``have_last``, all
cleared at the start of a pass. At each m whose pattern word has bit 15 set,
for every copy h:

1. if ``have_last`` is set, ``e = φ_h(m) − last_h − 16·P[11:0]`` (16 bits),
   ``i = e[15:10]``, ``C_cos_h += cos_table[i]``, ``C_sin_h += sin_table[i]``;
2. ``last_h = φ_h(m)``;

and then ``have_last = 1``.

``cos_table[i] = round(127·cos(2π(i + 0.5)/64))`` and
``sin_table[i] = round(127·sin(2π(i + 0.5)/64))``.

After the pass each unmasked lane's power in copy h is
``C_cos_h² + C_sin_h²`` (34 bits). Over the whole search the (offset, copy)
with the largest power wins. At equal power the smaller offset wins, and at
equal offset the lower copy number, so copy 0 before copy 1 before copy 2.
The search reports that offset and copy, and finds a peak when
``power >> 2`` is above the context's 32-bit threshold.

Because each lane compares a carrier's phase with the previous flagged
carrier's, reference cells need not be adjacent. This serves the DRM+ time
reference cells and the lone ISDB-Tsb continual pilots alike, and the
common phase of the symbol cancels. A copy turns the difference between
flagged carriers m' and m by −s_h·(m − m'), which removes a timing slope of
s_h from every difference whatever its span.

Step sum
--------

The confirmation of a DRM+ candidate uses the candidate's copy slope
``s_h``. For fit pilots in list order (TMCC entries skipped), with carrier
k_i and error e_i against the reference as the estimator forms it, every
pilot after the first gives ``g = k_i − k_(i−1)`` and
``t = e_i − e_(i−1) − ((g·8·s_h) >>> 3)`` (16 bits). The step sum is the sum
of ``cos_table[t[15:10]]`` over those pilots, and the candidate holds when
the sum is at least 64 times their number. ``8·s_h`` is the copy's slope in
the unit of ``CTX_PHASE[31:16]`` (2^-19 turn a carrier), so the product is
formed as the history shift term is.

Rotator
-------

For output carrier k from ``first`` to ``last`` of the context's standard,
with ``n = k − first``:

1. ``angle = (rotation_phase << 8) + n·rotation_slope`` modulo 2^24, and
   ``θ = angle[23:8]``;
2. the bank entry at address ``k + d`` gives magnitude m and phase φ;
   ``a = φ − θ`` (16 bits);
3. gain compensation ``g = (m · 24167) >> 15``, where 24167/32768 is 2/K²;
4. rotation CORDIC on g and a.

Rotation CORDIC, with 20-bit x and y and 16-bit z:

1. ``x = 4·g``, ``y = 0``, ``z = a``. If a lies in [0x4000, 0xC000), then
   ``x = −4·g`` and ``z = a − 0x8000``.
2. For i = 0 to 15: if z ≥ 0 (signed), then ``x −= y >>> i``,
   ``y += x_old >>> i``, ``z −= atan[i]``; otherwise ``x += y >>> i``,
   ``y −= x_old >>> i``, ``z += atan[i]``.
3. ``I = sat16(x >>> 2)`` and ``Q = sat16(y >>> 2)``, where sat16 limits to
   −32768 and 32767; ``cell_out_iq = {I, Q}``.

This pipeline also has eight register stages of two iterations. The
pre-rotation only flips z's top bit and picks +4·g or −4·g, both formed
while the rotator waits, and the last stage's saturated result is the east
output register itself.

Here z converges, and its stage registers keep only the bits that it can
still reach. If z lies in [−L, H] before iteration i, it lies in
[−max(a, L − a), max(H − a, a − 1)] after it, with a = ``atan[i]``. Starting
from [−16384, 16383] after the pre-rotation, this gives [−4836, 4835] after
iteration 1, [−1297, 1296] after 3, [−326, 325] after 5, [−82, 81] after 7,
[−21, 20] after 9, [−6, 5] after 11 and [−2, 1] after 13, so stage k
(k = 1 to 7) keeps the low 16 − 2k bits of z and reads them back
sign-extended.
