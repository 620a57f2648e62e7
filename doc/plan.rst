==========================
Promontory-ARX design plan
==========================

Receive chain arithmetic
========================

Every bit of the host stream follows from the ADC words alone, by the rules below.
The reference model (model/arx_model.py) implements them and is the tie-breaker for
any reading of this section. ">>>" is an arithmetic right shift (floor), sat_n(x)
clamps x to the n-bit signed range, and |x| is the absolute value. Counting starts
at the first instant accepted after the memory clear.

Mixer
-----

Instant n (n = 0, 1, 2, ...) has NCO phase p(n) = n * phase_step mod 2^24, and
k = p(n) bits 23:16. The sine table holds T[j] = round(2047 * sin(2 pi j / 256)) for
j = 0 to 255, rounded half away from zero. With S = T[k] and C = T[(k + 64) mod 256],
each channel's sample x (16-bit signed) gives

* I = (x * C + 2048) >>> 12
* Q = (x * (-S) + 2048) >>> 12

Both fit in 15 bits signed.

Decimator
---------

An order-3 CIC filter with decimation 4 runs for each channel and each of I and Q,
with all registers 21 bits wide and wrapping modulo 2^21 (interpreted as signed). For
each instant n, with input v:

* i1 = i1 + v, then i2 = i2 + i1, then i3 = i3 + i2 (each using the new value)

Instants with n mod 4 = 3 are decimating. There, after the integrators, with y = i3:

* c1 = y - d1, d1 = y; c2 = c1 - d2, d2 = c1; c3 = c2 - d3, d3 = c2

and the output is d = c3 >>> 5 (16 bits signed). Output sample m = (n - 3) / 4 is
written for channels 0 to 15 in order. All registers start at zero.

The state of channel c lives in the 64x64 macro: word 4c holds i1, i2, i3 of I at bits
20:0, 41:21 and 62:42; word 4c+1 the same for Q; word 4c+2 d1, d2, d3 of I; word 4c+3
those of Q. Bit 63 is zero.

Matched filter
--------------

For each channel, output y(m) = sum over k = 0..15 of h_k * d(m - k), where d of a
negative index is zero and h_k is tap k (10-bit signed). I and Q are filtered alike
with the same real taps. The 8-bit result is sat_8((y + 2^(S-1)) >>> S) with
S = 8 + mf_shift.

History word 16c + (m mod 16) of the 256x32 macro holds d(m) of channel c, I at bits
15:0 and Q at bits 31:16.

Buffer
------

Sample n of channel c is stored in buffer macro c / 2 (integer division), word n mod
512, at bits 7:0 (I) and 15:8 (Q) for an even channel and bits 23:16 (I) and 31:24 (Q)
for an odd one. The write index W counts samples of which all 16 channels are
written. In the correlator a sample is the 16-bit value {Q, I}.

Delay sweep
-----------

A sweep starts when W becomes a multiple of 128, here called the anchor A, with no
sweep running and at least 384 samples written since the clear (A - 327 is then not
negative). It measures each channel c other than ref_channel, in increasing order,
against ref_channel over the window w0 = A - 295 to A - 40. With N = LANES it runs
P = ceil(64 / N) passes per channel: pass p has lag base L = -32 + p * N, except the
last, which has L = 32 - N. A pass streams pairs k = 0 to 254 + N: the reference
r(w0 + k) for k <= 255 and zero after, and the test sample t(w0 + L + k).

Lane j of the partition (j = 0 to N - 1) computes lag L + j:

* at pair k its reference is the pair's reference of k - j (zero for k < j)
* re += rI * tI + rQ * tQ, im += rQ * tI - rI * tQ, from zero at the pass's start
* the metric is |re| + |im|

Over the channel's passes the partition keeps the largest metric, the lower lag on a
tie (a lag met twice has the same metric), and reports that lag as the channel's
delay d(c) with peak = min(65535, metric >> 9). ref_channel has delay 0.

When all channels are measured, the set waits. It is applied at the first processed
strobe s at or after A + 112, which then uses the new delays. If the sweep is still
running at that strobe, it is aborted, its results are dropped, and the record's
dropped flag is set; the next anchor starts a new sweep. After reset every delay is 0.

Strobe and detector
-------------------

The timing loop keeps a 16-bit accumulator acc and a step, initially 0 and 16384. Each
time a sample n is completed (W becomes n + 1): acc + step is formed, and if it reaches
2^16 there is a strobe at s = n; acc keeps the sum modulo 2^16. A strobe is processed
only when s >= 74 counted from the clear, so that every read reaches a written sample.

At a processed strobe, for each channel c with delay d (the new delay if a set is
applied at this strobe):

* cur = x_c(s - 40 + d), mid = x_c(s - 42 + d), prev = cur of the previous processed
  strobe (zero at the first)
* re_c = curI * prevI + curQ * prevQ, im_c = curQ * prevI - curI * prevQ
* e_c = (prevI - curI) * midI + (prevQ - curQ) * midQ
* w_c is the channel's weight from the SNR memory, or 0 if its delay changed at this
  strobe

The combined symbol is Zre = sum of w_c * re_c, Zim = sum of w_c * im_c, and
soft_i = sat_8(Zre >>> out_shift), soft_q = sat_8(Zim >>> out_shift). The timing error
is E = sum of w_c * e_c.

SNR estimator
-------------

Each processed strobe updates every channel whose delay did not change, with
m = |re_c| + |im_c| and q = min(|re_c|, |im_c|):

* Sg = Sg + ((m - Sg) >>> 4), Nz = Nz + ((q - Nz) >>> 4)
* w = min(255, max(0, Sg - 2 * Nz) >> 8)

All start at zero. The new weights are used from the next processed strobe. Word g
(g = 0 to 3) of the SNR macro holds the weights of channels 4g to 4g + 3 at bits 7:0,
15:8, 23:16 and 31:24; word 16 + c holds Sg at bits 16:0 and Nz at bits 48:32.

Timing loop
-----------

At each processed strobe:

* I = clamp(I + (E >>> (14 + ki_shift)), -4096, 4095)
* v = clamp((E >>> (10 + kp_shift)) + I, -4096, 4095); the clamped flag is set when
  the clamp changed v
* step = 16384 - v

I starts at 0. The new step is used from the next completed sample.
