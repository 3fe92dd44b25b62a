Halling-GTR design review
=========================

The plan was reviewed before design work by reading it against the requirements: ordinary
operation, limits, error cases and mode changes, and the budgets recomputed. Each fault below
was shown with a concrete failing case. A second reading of the plan added R8 to R11. Every
fix is in the specification, and each row names the test or run that covers it. Bench runs are
named as ``+test=NAME`` of ``tb/gtr_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - 
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Near a wrap the proportional term flips the step's sign from sample to sample. A track at
       0xFFF000 with steps of +0x2000 and -0x2000 wraps forward and back in two samples, up to six
       times in one word, whose flags hold only one slip. The detector is told of slips that did
       not happen.
     - high
     - A wrap moves the filter window inside a margin of two spare delay-line samples. A slip is
       taken only at the end of the margin, so slips of a track are at least eight samples apart
       and a word holds at most one.
     - ``slips``: phase dithering across a wrap (no slip flagged), steady offsets of both signs
       (slips at the model's positions, at least eight samples apart)
   * - R2
     - The normalizer divided frame n's error sum by frame n-1's weight sum. When 31 of 32 tracks
       return from an erasure, the loop sees 32 times the weighted mean for one frame.
     - high
     - Each frame is normalized by its own weight sum with a seed table and one Newton step. The
       loop latency becomes 16 cycles of the 18 allowed.
     - ``erasures`` (bursts on 31 tracks and their return, against the model); ``latency``
       (loop latency measured at the ports, asserted at most 18)
   * - R3
     - Clock gates enabled by valid alone give the gated registers no edge during a reset with no
       input, so delay lines, accumulators, integrators, averages and frame sums are never reset.
     - high
     - Every clock gate's enable includes the local reset. Each reset's minimum length covers the
       reset pipeline and one edge through every gate.
     - four-state Icarus run with no valid sample during reset; gate-level simulation from random
       starts (``signoff`` gatesim); ``resets`` at minimum length with idle streams
   * - R4
     - A track at zero weight held its loop. A track returning 0.45 UI off then has a high error,
       keeps zero weight and never pulls in. A global integrator saturating at 2^23 could wind far
       past the tracks' step clamp of 2^21.
     - high
     - Zero weight removes a track from the global sums only. Its loop runs again in
       re-acquisition windows (see R9). The global integrator and output saturate at 2^21.
     - ``dropout`` (a track 0.45 UI off regains weight); ``defect`` (full-width defect with a
       velocity step recovers); ``saturation`` (frequency into saturation and back)
   * - R5
     - The stall rule also held the frame registers. A gap on the strobe cycle made the top add a
       tile's old sums again, and a gap could push a track's use of a new frequency past 18 cycles.
     - medium
     - The frequency register loads every cycle, the frame sums add on accepted samples and clear
       at the strobe, and the error register loads at the strobe. A frame with no samples reports
       zero.
     - ``gaps``: gaps on and around the strobe cycle and of several lengths, against the model
   * - R6
     - An IR split of 1.5% for the top reads near 2.4% over the spine, where the SRAMs alone draw
       about 3 W/mm2 with bumps 50 um apart.
     - medium
     - 0.5% for a tile and 2.0% for the top, feed points of both rails over each SRAM stack, M5
       straps onto the SRAMs' M4 supply pins, wider M8 and M9 straps over the spine.
     - ``signoff`` ir at both levels with the bump array as sources, and the sum of the two
       against 2.5%
   * - R7
     - A core reset between the core raising acknowledge and the configuration side seeing it
       cleared acknowledge and read data under a request already answered.
     - medium
     - The core's read-data holding register and acknowledge are not reset. The acknowledge
       falls only through the handshake, and no new request is accepted until the core reset ends.
     - ``resets``: a core reset and a configuration reset in each cycle of a register-port
       transfer, at the minimum lengths
   * - R8
     - Two spare samples give window offsets -1, 0 and +1. A slip that returns the window to the
       centre moves the interpolation point by two samples but reports one, so the detector's later
       bits are off by one.
     - high
     - At a slip the window stays at the end of the margin, which moves the point by exactly one
       sample. The delay line holds ``TAPS + 2`` samples.
     - ``slips``: steady offsets with slips in both directions, compared with the model
   * - R9
     - A track in a noisy dropout (high error, zero weight, no erasure marks) kept its loop
       running on noise and drifted by about 0.8 sample rms over 10,000 samples, so it could lock
       one bit away when the signal returned. The model drifts the same way, so a bit-exact
       comparison would not show it.
     - high
     - A coast state machine holds the loop at zero weight, opens a re-acquisition window after
       ``COAST_LEN`` samples, and restores the integrator if the weight is still zero after
       ``REACQ_LEN`` samples.
     - ``dropout`` and ``weights``, against the model, with the coast settings programmed
   * - R10
     - A word that follows a buffer drop had to report both the drop (code 7) and its own slip in
       one flag field, so either the missing words or the slip were lost.
     - medium
     - After a drop the next group that fits is written as four marker words with code 7 and no
       samples. The data words after it keep their own slip flags.
     - ``backpressure``: overflow with a slip in the group after the drop, against the model
   * - R11
     - A configuration reset shortly before the core reset ends cleared the address and write data
       while the core's synchronizer still showed the request, so the core could write a wrong value.
     - medium
     - Address, write-enable and write data are not reset and load only for a new request, so the
       core never sees them change under a request.
     - ``resets``: a configuration reset in each cycle of a transfer, with a core reset ending
       around it
