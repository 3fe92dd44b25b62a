Halling-GTR specification
=========================

Halling-GTR is the global timing-recovery block of a 32-track tape read channel. Every track
on the tape moves at one velocity, so we estimate that velocity once, from the phase errors of
all 32 tracks weighted by how reliable each track currently is, and broadcast it to every track
as a 24-bit frequency word. Each track keeps only a small residual loop on top of the shared
frequency. A track in dropout gets zero weight and coasts on the shared frequency until its
signal returns.

The block is built in ASAP7 for a 1.0625 GHz core clock (941 ps at SS, 0.63 V, 100 C). It is
eight identical hardened tiles (``gtr_tile``) under one top level (``gtr_top``). A tile serves
four tracks, interleaved at one sample per cycle, so each track gets one sample every four
cycles (about 266 MS/s). The top holds the sample feeders, the global loop, and eight 256x64
SRAMs that buffer interpolated samples for the downstream detector.

The ports and registers, with what is seen at each, are in the interface description. This
document gives the function, number formats and timing that the reference model
(``model/``) and the RTL both follow bit for bit.

Number formats
--------------

All values are two's complement unless called unsigned. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. ``sat(v, b)`` clamps ``v`` to the range
``[-b, b]``. Widths below are the widths of the registers that hold each value.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - unit
   * - input sample ``x``
     - 10, signed
     - ADC code
   * - coefficient ``c``
     - 8, signed
     - 1/64
   * - interpolated sample ``y``
     - 10, signed
     - ADC code
   * - slicer level ``L``
     - 10, unsigned
     - ADC code
   * - slicer error ``e``
     - 12, signed
     - ADC code
   * - phase error ``ph``
     - 12, signed
     - ADC code
   * - squared-error average ``avg``
     - 22, unsigned
     - ADC code squared
   * - weight ``wt``
     - 8, unsigned
     - 1/255
   * - phase accumulator ``phi``
     - 24, unsigned
     - 2^-24 sample
   * - frequency word, residual, step
     - 24, signed
     - 2^-24 sample

One eighth of a sample is ``2^21``. Every step, residual and frequency word is saturated to
plus or minus ``2^21``, so no track and no loop can move faster than one eighth of a sample
per sample.

Tile
----

Sample acceptance
~~~~~~~~~~~~~~~~~

A sample arrives at the tile as ``{erasure, track[1:0], sample[9:0]}`` with a valid bit, and
is registered at the pin in every cycle. The tile keeps an expected-track counter that starts
at 0. A registered valid sample whose track field equals the expected track is *accepted*: it
enters the pipeline and the expected track advances by one (modulo 4). A valid sample with
another track field is discarded, leaves the expected track as it is, and pulses the tile's
track-error status for one cycle. A source that is out of rotation is therefore re-aligned
within three samples. While the run bit is clear no sample is accepted and the expected track
keeps its value, so a stream that restarts at track 0 is re-aligned by the same rule. Samples
that wait in the pipeline while the run bit is clear are finished with the settings that hold
when they move on, apart from TRACK_ENABLE, which acts on a sample when it is accepted. Each
setting acts on a sample at one edge only: ``L`` at the slicer (into P7), ``A`` at the average
update (into P9), and ``WS``, ``THRESHOLD``, ``L`` of the band floor, the coast lengths and the
track loop's shifts at the edge into P10.

The sample pipeline advances only in a cycle that accepts a sample, so a gap in the stream
holds it. We count pipeline positions in *steps*: a sample is in stage P1 after the edge that
accepts it, and moves to P(k+1) at the edge that accepts the k-th sample after it. Every stage
carries an occupied bit, cleared by reset, and only an occupied stage updates per-track state
or adds to a frame sum. Because tracks are accepted strictly in the order 0, 1, 2, 3, the
sample in stage Pk is always of track ``(t - k + 1) mod 4`` when P1 holds track ``t``, and two
samples of one track are always at least four cycles apart.

Phase accumulator and window control (P1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track ``t`` has a phase ``phi`` (24 bits, unsigned), a window offset ``w`` in
{-1, 0, +1}, and a residual ``r`` from its own loop. At the edge that accepts sample ``n`` of
track ``t``::

    step  = sat(F + r, 2^21)          F: the tile frequency register in the accepting cycle
    sum   = phi + step                26-bit signed result
    phi'  = sum mod 2^24

A *forward wrap* is ``step >= 0`` and ``sum >= 2^24``; a *backward wrap* is ``step < 0`` and
``sum < 0``. A forward wrap moves ``w`` up by one, and a backward wrap moves it down by one.
When the window is already at the end of its margin (+1 for a forward wrap, -1 for a backward
wrap) it stays there, and the sample is marked as a *slip*: a forward slip repeats a sample
(direction 0), and a backward slip drops one (direction 1). The phase wraps as usual in both
cases.

Keeping the window at the end of the margin, rather than returning it to the centre, moves the
interpolation point by exactly one sample at a slip. A step that then changes sign unwinds the
window back toward the centre without another slip. After a slip the phase must travel one
whole sample before the next forward slip, and two before a backward one, so at a step of at
most 1/8 sample two slips of one track are at least eight samples apart, and a six-sample
buffer word holds at most one.

The new ``phi'`` and ``w'`` are the ones that sample ``n`` is interpolated with. The filter
phase is ``p = phi'[23:19]``.

Interpolating filter (P2 to P6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track has a delay line of ``TAPS + 2`` samples (18 at the chosen ``TAPS = 16``). With
``b = 1 - w'``, the window of sample ``n`` is the track's samples ``n - b - j`` for
``j = 0 .. TAPS-1``; samples before the first accepted one read as 0. The filter output is::

    s = sum over j of  C[p][j] * x(n - b - j)       full width, 22 bits
    q = (|s| + 32) >> 6                            round to nearest, ties away from zero
    y = sat(sign(s) * q, ...) to [-512, 511]

The stages are fixed, because they set the loop delays:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
   * - P1
     - ``phi'``, ``w'``, ``p``, slip flag and direction, erasure, track; sample written to the delay line
   * - P2
     - window samples (``TAPS`` x 10 bits) and coefficients (``TAPS`` x 8 bits) for phase ``p``
   * - P3
     - the ``TAPS`` products
   * - P4
     - partial sums of groups of four products
   * - P5
     - the full sum ``s``
   * - P6
     - the rounded and saturated ``y``

The coefficient table ``C[p][j]`` is a Hann-windowed sinc, generated by
``model/gen_tables.py`` and written into ``rtl/gtr_coef_pkg.sv``. With
``d = TAPS/2 - j - p/32``::

    C[p][j] = round_half_away(64 * sinc(d) * (0.5 + 0.5 cos(pi d / TAPS)))

where ``sinc(0) = 1``. Phase 0 is a pure delay (coefficient 64 at ``j = TAPS/2``). A larger
phase moves the interpolation point later, toward the newer samples. Each tap keeps its own
32-entry column of the table beside its multiplier, and its output is registered at P2, so the
table decode and the multiply never share a cycle.

Interpolated output
~~~~~~~~~~~~~~~~~~~

At each accepting edge the tile's interpolated-sample output registers load the content of P6:
``ipo_valid`` is set when P6 is occupied, with the sample ``y``, its track, and its slip flag
and direction. ``ipo_valid`` is therefore high for exactly one cycle per sample and never in a
cycle after a gap.

Slicer and phase detector (P7, P8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer is ternary with the programmed level ``L`` and threshold ``T = L >> 1``::

    a = +1 if y >= T,  -1 if y <= -T,  else 0      (+1 wins when T = 0)
    d = a * L
    e = y - d

The Mueller and Muller phase error uses the previous sample of the same track (``y`` and
``a`` of a track start at 0 after reset)::

    ph = y(n-1) * a(n) - y(n) * a(n-1)

A positive ``ph`` means the track samples late. The previous ``y`` and ``a`` of a track are
updated by every one of its samples, held ones included. ``a``, ``e`` and the previous values are
registered at P7, and ``ph`` and ``e2 = e * e`` at P8.

Reliability estimator (P9, P10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is *held* if it is marked as an erasure or its track was disabled when it was accepted.
For a sample that is not held, the track's average of squared error is updated at P9::

    avg = avg + ((e2 - avg) >>> A)           A: the averaging shift, 0 to 15

The whole update is formed at the edge into P9 with the value of ``A`` at that edge, so a
sample that waits in P8 while ``A`` is changed is averaged with the new ``A`` alone. A held sample
leaves ``avg`` unchanged. The weight of the sample is computed at P10 from the
updated average::

    wt = 0                                   if held, or avg > THRESHOLD, or (from release 1.1) FL
    wt = 255 - min(255, avg >> WS)           otherwise

``FL`` is the track's false-lock indicator as it stood before the sample (next section).

False-lock indicator (P10, release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 has no indicator; this section and the moved residual below are the functional
change of release 1.1.

The Mueller and Muller detector has a second point of zero mean phase error at half a UI from
the true lock. A track that sits there keeps a squared-error average of about 3,500 at the
default settings (slicer level ``L`` 200), well below the default ``THRESHOLD`` of 8,192, so in
release 1.0 it keeps a weight of about 150. It then adds weight but no error to every frame,
which lowers the global loop's gain, and its own residual loop has almost no pull back to the true
lock. Lowering ``THRESHOLD`` to 2,048 gives such a track zero weight, but it also gives zero
weight, and so the coast state machine's held loop, to every track that is still pulling in from
a cold start.

Each track therefore has a false-lock indicator ``FL``, a state ``S`` (ARMED, MOVED or WAITING)
and a signed 8-bit band count ``c``, which are 0, ARMED and 0 after the core reset, like the
move in progress below. They are updated at the edge that forms ``wt``, from the updated
average ``avg`` and the settings ``L`` and ``THRESHOLD`` at that edge; there is no new port or
register in the register map. The band is::

    B = (L * L) >> 4                         band floor: an RMS slicer error of L / 4
    in band:  B != 0  and  B < avg <= THRESHOLD

For every sample that is not held, after ``wt`` has been formed with the old ``FL``:

1. if ``avg <= B``, ``FL`` clears;
2. if the sample is in band and ``c`` is below 127, ``c`` counts up;
3. if the sample is in band and ``c`` is 127: in ARMED, ``FL`` sets, ``c`` returns to 0, ``S``
   goes to MOVED and a half-UI move *later* starts; in MOVED, ``FL`` clears, ``c`` returns to
   0, ``S`` goes to WAITING and a half-UI move *earlier* starts; in WAITING nothing changes;
4. if the sample is not in band: in ARMED, ``c`` counts down to 0 and stops there; in MOVED and
   WAITING, ``c`` counts down, and a sample that finds it at -127 returns it to 0, clears
   ``FL`` and puts ``S`` back to ARMED.

So a move needs 128 more in-band samples than others, and a return to ARMED 128 more samples
outside the band than in it. A held sample (erasure or disabled track) leaves ``FL``, ``S`` and
``c`` as they are, and ``wt`` is 0 for it anyway.

The first move takes a track at the false lock to the true lock, where its average falls below
``B`` within a few tens of samples, so ``FL`` clears and about 130 samples later ``S`` is ARMED
again. If the average stays in the band instead, the track was not at the false lock but is
noisy (its true lock's RMS error is above ``L / 4``), fading, or in a quiet dropout. The second
move then puts it back where it was, with ``FL`` clear and its weight as in release 1.0, and
WAITING keeps it there until its average has left the band for good. Such a track thus costs
two moves and up to about 130 samples of zero weight, with no net change of phase and no slip.

The half-UI move changes the residual ``r`` of the sample that starts it and of the track's
next seven samples, held or not, by ``2^20``, saturated at ``2^21``::

    r_moved = min(r + 2^20,  2^21)          move later
    r_moved = max(r - 2^20, -2^21)          move earlier

``r_moved`` is what P1 uses three samples later, in place of ``r`` (next section). Eight samples
of ``2^20`` move the track's phase by ``2^23``, half a sample. The step ``sat(F + r_moved, 2^21)``
is still saturated, so the bound on slips holds; the move is therefore shortened wherever
``F + r`` is beyond ``2^20`` in the direction of the move (a tape more than 1/16 of a sample per
sample off its nominal speed, or a residual loop pulling that hard). The loop's integrator and
the coast state machine are not changed by the move. The zero weight of ``FL`` drives the coast
state machine as any zero weight does, so whether the loop holds during the move depends on
its state and windows (with ``COAST_LEN`` 0 it runs).

Limits of the indicator, from the model:

* It is tuned for an averaging shift ``A`` of 1 to 6 (the default is 4). At ``A`` of 0 the
  average is one sample's squared error, less than half of which lie in the band at the false
  lock, so nothing sets and the track behaves as in release 1.0. At ``A`` of 7 and more the
  average is slow to cross the band, so detection takes longer and a loud dropout's decay can
  cost the two moves above.
* ``B`` of 0 (``L`` below 4) empties the band. ``THRESHOLD`` at or below ``B`` also empties it,
  and at the default ``THRESHOLD`` that is every ``L`` from 363 up; the indicator then sets
  nothing, once any move in progress has ended and ``FL`` has cleared.
* The second move of a quiet dropout can fall after the signal has returned, and then delays
  the track's recovery by up to the length of a count (in one bench case the weight stayed above
  200 from 75 samples later than without the indicator).
* A track that reaches the false lock while WAITING (its average never left the band after two
  moves, for example a quiet dropout that ends at half a UI) is not moved until its average
  has been outside the band for 128 net samples.
* The settings ``L`` and ``THRESHOLD`` change only while the run bit is clear, and ``FL``,
  ``S``, ``c`` and a move in progress carry over a stop.

Figures from the reference model (``model/check_model.py``, default settings with ``FREQ_INIT``
at the tape offset of +0.002, noise 8, other tracks in lock; 18 runs of seeds 21 to 29 for the first two rows, a track
starting at 0.5 UI or stepping there from the true lock):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - samples of the track from entering the false lock to weight zero
     - 149 to 254; the study's bound is 300
     - never (weight about 150 until noise moves the track out)
   * - samples from entering the false lock to a weight above 200 that lasts to the end of the run
     - 167 to 271; the study's bound is 350
     - not within the study's two runs (2,400 and 1,400 samples after entering)
   * - indicator sets in true lock: each case of the lock study (four offsets and settings) at
       noise 8, 16, 24 and 32, every track starting within 0.05 UI of its lock
     - none
     - (no indicator)
   * - tracks in true lock whose average lies in the band (all 32 tracks at noise 52, 56 and 64,
       3,000 samples): moves of one track, and slips of all tracks
     - at most 6 moves (noise 52, where the average sits at the band floor), 2 at noise 64;
       slips within 2 of release 1.0
     - no moves
   * - a fade of one track to 60% amplitude for 1,000 samples, and a quiet dropout (noise 75, no
       signal) of 600 samples: moves, slips and the sample from which the weight stays above 200
     - 2 moves each; slips and recovery as release 1.0 in this run (see the limits above for a
       later recovery)
     - no moves
   * - samples until every track keeps a weight above 200, from a cold start (``FREQ_INIT`` 0,
       phases uniform over one UI, offset +0.002, seeds 1 to 8), through the coast windows
     - 273 to 586 (worst of the eight seeds 586)
     - 1,606 and 2,027 in two seeds; not within the 3,000-sample run in the other six

A cold start from phases anywhere in the UI puts some tracks near the false lock, where release
1.0 leaves them until noise moves them out; the indicator moves them within a few hundred
samples. The lock study checks, seed by seed, that release 1.1 is not slower than release 1.0.

Residual loop and coasting (P10, P11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track runs a proportional-integral loop on its own phase error. When the loop *runs* for
a sample::

    u  = ph * 2^16
    I  = sat(I - (u >>> KI), 2^21)
    r  = sat(I - (u >>> KP), 2^21)

The correction is subtracted because a positive ``ph`` means late sampling. When the loop
*holds*, ``I`` keeps its value and ``r = I``.

Zero weight alone does not stop a track from pulling in, but a track in a noisy dropout must
not follow the noise either. Each track therefore has a coast state machine, evaluated at P10
for every sample that is not held (a held sample always holds the loop and leaves the state
machine as it is):

.. list-table::
   :header-rows: 1

   * - state
     - weight is not zero
     - weight is zero
   * - RUN
     - loop runs
     - loop holds; go to COAST, count = 0 (if ``COAST_LEN`` is 0, the loop runs and the state stays RUN)
   * - COAST
     - loop runs; go to RUN
     - loop holds; count + 1; at ``COAST_LEN`` samples, save ``I``, go to REACQ, count = 0
   * - REACQ
     - loop runs; go to RUN
     - loop runs; count + 1; at ``REACQ_LEN`` samples, restore the saved ``I``, go to COAST, count = 0

"At N samples" means when the count after the increment is at least N, so ``REACQ_LEN`` of 0
or 1 gives a window of one sample. A restore replaces the integrator update of that sample,
and ``r`` is then the restored ``I``. ``r`` is registered at P11 and is first used by the track's sample three samples later (from
release 1.1, as ``r_moved`` during a half-UI move): the loop delay of a track is exactly three of its samples,
whatever the gaps in the stream.

Weighted error and frame sums (P11, P12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P11 holds ``wt * ph`` (20 bits) and ``wt``. A *frame* is four core cycles, marked by the
frame strobe that the top broadcasts with the frequency word. In every cycle::

    add_e, add_w = (wt * ph, wt) of P11 if the cycle accepts a sample and P11 is occupied, else 0
    if strobe:  err_sum, err_weight = sum_e + add_e, sum_w + add_w;   sum_e, sum_w = 0
    else:       sum_e, sum_w = sum_e + add_e, sum_w + add_w

A frame holds at most four samples of a tile, so ``err_sum`` is 22 bits signed and
``err_weight`` 10 bits unsigned. A frame with no samples reports zero sums, and no sample is
counted twice or lost across a gap or the strobe.

Status
~~~~~~

``sts_weight_zero[k]`` is registered at P10 for each occupied sample of track ``k`` and shows
whether its weight was zero. ``sts_track_error`` pulses for one cycle for each discarded sample.

Top
---

Feeders
~~~~~~~

Each sample stream is registered at the west edge (its valid bit gated by the run bit) and
again beside its tile's pins. A sample on the ports in cycle ``c`` is in the tile's pin
register in cycle ``c + 3`` and is accepted in that cycle.

Frame counter and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 2-bit frame counter at the centre counts every core cycle from the core reset. The centre
strobe register loads ``counter == 0``. The centre frequency and strobe registers feed a
register stage at each tile row, which feeds the tile's own pin registers (the tile frequency
register ``F`` and its strobe register). The frequency path thus has three registers from the
centre to every accumulator, and every tile sees the same strobe in the same cycle.

Reduction tree and normalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weighted-error and weight sums of the eight tiles are summed to ``E`` (25 bits signed)
and ``W`` (13 bits unsigned) in a tree along the spine: each row pairs its west and east tile,
then rows pair toward the centre. The normalizer divides the frame's ``E`` by the same frame's
``W``, with a 64-entry seed table and one Newton step::

    if W == 0:  ne = 0
    k    = shift that puts the leading one of W at bit 12;  m = W << k;  E1 = E << k
    x0   = SEED[m[11:6]],  SEED[i] = round(2^22 / (2^12 + 64 i + 32))     10 bits
    A    = m * x0                                   23 bits unsigned, near 2^22
    T16  = (2^23 - A) >> 8                          16 bits, near 2^14
    B18  = (E1 * x0) >>> 16                         18 bits signed
    ne   = (B18 * T16) >>> 16                       16 bits signed, near 16 E / W

``ne`` is the weighted mean phase error of the frame with four fraction bits.

Global loop filter
~~~~~~~~~~~~~~~~~~

The global loop filter updates once per frame, in the cycle that brings in that frame's
``ne``::

    u  = ne * 2^8
    Ig = sat(Ig - (u >>> GKI), 2^21)
    f  = sat(Ig - (u >>> GKP), 2^21)

While the run bit is clear, ``Ig`` and ``f`` are both loaded with ``sat(FREQ_INIT, 2^21)`` in
every cycle, so a run starts from the programmed frequency. The integrator and the output
saturate at the same bound as a track's step, so the integrator cannot wind past what a track
can follow.

Global loop latency
~~~~~~~~~~~~~~~~~~~

The loop delay is bounded at 18 cycles, from a tile's weighted-error register to the new
frequency in every accumulator. The design takes 16. Cycle numbers count the edges after the
one that loads the tile's ``err_sum`` (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
   * - 0
     - tile ``err_sum`` and ``err_weight`` (at the strobe)
   * - 1
     - top capture beside the tile's pins
   * - 2
     - row sums (west plus east tile)
   * - 3
     - sums of two rows
   * - 4
     - ``E`` and ``W`` over eight tiles
   * - 5
     - ``m``, ``E1``, ``x0`` and the zero flag
   * - 6, 7
     - ``A`` and ``E1 * x0``, side by side, in two stages
   * - 8, 9
     - ``ne``, in two stages
   * - 10
     - ``Ig`` and ``f`` at the centre
   * - 11
     - row broadcast register
   * - 12
     - tile frequency register ``F``
   * - 13 to 16
     - each of the four tracks adds the new ``F`` at its next accepting edge

The frame counter is reset by the core's synchronized reset. Counting the first rising edge of
``clk`` at which ``rst_n`` is sampled high as edge 1, the synchronizer's second stage goes high
at edge 2, and the frame counter reads 0 in the cycle that follows edge 2 and every fourth
edge after it. Counted in absolute cycles, with cycle 0 of a test such a cycle: the tile strobe is high in cycles ``4k + 3``, the tile error registers load at the end of
those cycles, the loop filter updates at the end of cycles ``4k + 13`` and ``F`` changes at the
end of cycles ``4k + 15``. No hop is longer than about 110 um, so the two spare cycles are kept
for wire stages that the floorplan might need.

Sample buffers
~~~~~~~~~~~~~~

Each tile has its own buffer and detector stream. The buffer captures the tile's interpolated
samples beside the tile's pins, packs six consecutive samples of one track into a 64-bit word,
and stores the words in a 256x64 single-port SRAM used as a FIFO.

.. list-table:: Buffer word
   :header-rows: 1

   * - bits
     - content
   * - [9:0]
     - sample 1 (oldest)
   * - [19:10] to [59:50]
     - samples 2 to 6
   * - [63:61]
     - position (1 to 6) of the sample marked as a slip; 0 for none; 7 for a marker word
   * - [60]
     - slip direction: 0 for a repeated sample, 1 for a dropped one; 0 when there is no slip

Words leave each stream in track order 0, 1, 2, 3 and repeat. The four words of one round
(one per track) form a *group*. The buffer level counts the words in the SRAM plus a word
waiting to be written, not the track-0 word being decided. When the track-0 word of a group is
complete:

- if fewer than 4 words are free, the whole group is dropped, its four words are added to the
  stream's drop counter, and a marker is owed;
- else if a marker is owed, the group is written as four marker words (``[63:61] = 7``, all
  other bits 0), its data are counted as dropped, and the marker is cleared;
- else the group is written as it is.

A marker group therefore tells the detector that words are missing before the next data word,
and every data word keeps its own slip flag. The track order survives every drop.

A completed word is registered and written to the SRAM in the next cycle. Writes take
priority. A read is issued in a cycle with no write when the SRAM holds a word and the output
side has room: the output is a two-entry buffer, and a read is issued only when its occupancy
in that cycle plus a read issued in the cycle before is less than two. The SRAM model drives
unknown read data in a cycle with no access, so the read data is captured in the cycle after
the read, and never later. A word is transferred in a cycle in which both ``det_valid`` and
``det_ready`` are high. The buffer's two data registers are written in turn by a write pointer
and shown on ``det_data`` in turn by a read pointer, so that ``det_ready`` only steps the read
pointer and the two entry flags. The ready input arrives 470 ps after the clock, and an earlier
form that moved the second entry into the first on a transfer timed it against a clock-gate
enable, with a few picoseconds to spare in flat timing. The data registers now load on the
registered capture alone, and ``det_data`` passes one two-input select after them. A tile writes at most one word per six cycles on average and four in a burst, and
the output side can drain two words every three cycles, so the buffer overflows only under
back-pressure.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge port in the configuration clock
domain. Settings change only while the run bit is clear. A write to a setting while running is
acknowledged, changes nothing and sets the write-error status bit. The datapath is therefore
deterministic, and the reference model is exact at the sample and detector ports. The register
map and the handshake are in the interface description.

Request and acknowledge cross between the domains as levels through two-flop synchronizers.
Address, write data and read data are held stable in registers while the other side uses them
(qualified crossings). The configuration side loads its address, write-enable and write-data
registers only when it accepts a new request, and does not reset them, so the core can never
see them change under a request that it has accepted. The core's read-data holding register
and its acknowledge register are not reset either; the acknowledge falls only when the core
sees the request fall.

The configuration side's request register falls in every cycle in which ``cfg_req`` is low, and
``cfg_ack`` rises only while the request register and ``cfg_req`` are both high. A request
register that powered up set, with unreset address and data behind it, is therefore cleared at
the first ``cfg_clk`` edge, whatever the state of ``cfg_rst_n``, and the master never sees an
acknowledge it did not ask for. For a master that follows the handshake this changes nothing,
because it holds ``cfg_req`` until ``cfg_ack`` rises.

After its own reset ends, the core takes no request for 64 core cycles. ``cfg_clk`` runs while
``rst_n`` is low, so its first edge, which clears a request register that powered up set, comes
long before the hold-off ends, and the configuration reset may come at any time after that. The
hold-off covers one configuration cycle, the configuration side's request register and the
core's request synchronizer with margin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - scan shift
   * - core
     - ``clk``
     - 941 ps
     - 10 ns
   * - configuration
     - ``cfg_clk``
     - 8 ns, asynchronous to ``clk``
     - 10 ns

Clock uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation. The modes
are ``func`` and ``shift``. In shift mode both clocks run at 100 MHz with ``scan_en`` high;
capture uses the functional clocks.

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer in its own domain, and every register then has a
synchronous reset. The core reset reaches the tiles through a two-stage reset pipeline and the
tile's own pin register. Every clock gate's enable includes the local reset, so a reset reaches
every gated register without a valid sample.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - streams stop (no ``det_valid``, inputs ignored, buffers emptied); settings, status and
       counters return to their defaults; tile state (delay lines, phases, loops, averages,
       frame sums, and from release 1.1 the false-lock indicator, its state and count, and any
       move in progress) clears
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the configuration side of the handshake; the core drops any request in flight when it
       sees the request fall

The core's minimum covers the synchronizer (2), the reset pipeline (2), the tile pin register
(1), one edge through every clock gate (1) and two cycles of margin. The configuration minimum
covers its synchronizer (2), the request register (1) and one cycle of margin; the fall of the
request then reaches the core within three core cycles, well inside one configuration cycle.

No port accepts a transfer while the logic behind it is in reset. A transfer that the core had
already acknowledged completes with its data through a core reset. A request that is waiting
when the core reset ends is served after it.

Scan
~~~~

Scan is full. Clock gates are ICG cells behind ``gtr_clock_gate``, whose test enable is
``scan_en``. Chains keep to one clock domain, so no lockup latches are needed. A tile has four
chains. The top has eight core chains, each passing through one tile's four chains and a share
of the top's own registers, and one chain for the configuration domain (``scan_in[8]``,
``scan_out[8]``). Scan ports are declared in the RTL of both levels, with outputs tied low
until the flow stitches the chains.

Partitions and floorplan
------------------------

``gtr_tile`` is hardened once and placed eight times. The top holds the tiles, the eight SRAMs
and its own logic. The plan put a tile at about 23,000 cells and the top at about 16,000 of its
own. The first synthesis gave 12,500 mapped cells for a tile at ``TAPS = 12`` and, with the
flow's buffering, 15,300 at ``TAPS = 16``, the largest tap count accepted and so the nearest to
the plan. ``TAPS`` is therefore 16, and the planned size of a tile is corrected to about 16,000
placed cells. The top's own logic synthesizes to about 20,500 cells. Both stay under the
ceilings of 46,000 and 32,000 cells.

The sizes follow from the synthesized area. The frozen RTL's tile synthesizes to 2,240 um2
of cells once every flop is counted at the area of its scan twin. At 62% utilization that
needs 3,613 um2 of core, a square of 60.1 um, which on the site and row grid (0.054 and
0.270 um) becomes 60.156 x 60.210 um, and 61.236 x 61.290 um with the 0.54 um margin. The
top's outline follows from two tile columns, the spine and the strips below. Both outlines
were fixed at RTL freeze and stand as dimensions in the floorplan settings. The floorplan
check holds the tile's placed utilization, fill aside, between 60 and 68%, since legalization
moves it by up to 2 points and the clock tree and the repairs after placement add up to 6.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - basis
   * - tile
     - 61.236 x 61.290 um (core 60.156 x 60.210 um)
     - 2,240 um2 of scan-netlist cells at 62% utilization, 0.54 um margin
   * - SRAM (``fakeram_256x64``)
     - 16.72 x 42.0 um
     - the platform's view; pins on one long edge on M4, M1 to M4 blocked
   * - column
     - 4 tiles and 3 channels of 8 um, 269.2 um
     - channels at most 10 um
   * - spine
     - 48 um
     - two SRAM stacks of 16.7 um, their halos and a centre column of logic
   * - die
     - 180.522 x 283.230 um
     - west strip 4 um, two tiles, spine, east strip 6 um; south strip 10 um, column, north strip 4 um

The tiles stand in two columns of four, and the east column is the west column mirrored, so
every tile's pins face the spine. Each SRAM sits in the spine beside the tile it serves, in two
stacks of four, with its pin edge facing the logic that drives it. The reduction tree and the
loop sit at the spine's vertical centre. Sample inputs are spread along the west edge at the
rows of the channels, detector outputs along the east edge, and the register port, ``clk``,
``rst_n`` and scan pins on the south edge near the spine.

Power grid
~~~~~~~~~~

Tiles route on M1 to M6 and put their supply pins on M6. The top routes on M1 to M7, and M8
and M9 carry power, joined to the tiles' M6 pins through M7. The block is fed from the chip's
bump array above it. Bumps of 16 um stand in four columns, one over the middle of each tile
column and one over each SRAM stack (x = 34.6, 76.6, 101.9 and 143.9 um on the current die),
in rows 20 um apart from y = 20 um. The two rails alternate along a column and between
neighbouring columns, so each rail has a bump every 40 um in every column and every SRAM has
feed points of both rails above it. The M8 and M9 straps come in pairs every 10 um, so each
pad lands on a strap of its rail, and sign-off takes one feed point on each such strap under the
pad. The SRAMs draw 5 mW
each over 702 um2 (about 7 W/mm2), so M5 straps land on their M4 supply pins and the M8 and M9
straps over the spine are wider.

The static IR-drop limit of 2.5% per rail is shared out as 0.5% inside a tile, where a block's
own drop is a few tenths of a percent, and 2.0% from the bumps to the tile pins, the SRAMs and
the top's own cells.

RTL freeze
----------

The RTL was frozen at commit 6b8c3f7, the RTL of every tile and top run to GDS until then.
From there on, an RTL change needs a reason from a report, a review finding or a failing test,
and its commit message names that reason. The leakage recovery and any later timing fix are
ECOs on the routed databases and leave the RTL as it is.

One change has been made since. The flat timing report showed ``det<i>_ready`` reaching the
clock-gate enables of the detector output buffers with a few picoseconds of setup slack at SS,
so the buffer now keeps its two words in place behind a read and a write pointer (see the
detector streams above). The tile's RTL is unchanged, and so is its frozen outline.

Release 1.2 changes the RTL of both levels, with the frozen outlines kept. It holds release 1.1's
false-lock indicator, until then an ECO patch, and two mends, each with a test that failed before
it: the configuration side's request register falls whenever ``cfg_req`` is low (register port
above), and the average update is formed at P9 with one value of ``A`` (reliability estimator
above). Both levels are laid out again from this RTL.
