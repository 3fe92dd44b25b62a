Halling-GTR verification plan
=============================

The reference model in ``model/`` is written from the specification and is exact, cycle by
cycle, at the sample and detector ports. It generates the coefficient table, the seed table and
the test cases in ``tests/cases/``. The self-checking testbench ``tb/gtr_tb.sv`` drives a
case's stimulus into ``gtr_top`` and compares every detector word, in order, and the final
register values with the model's. Tests that need no model (resets, the register port,
back-pressure rules) are checked in the bench against the interface description directly.

Test cases
----------

A case is a folder ``tests/cases/NAME/`` written by ``model/gen_cases.py``. Every file is
read with ``$readmemh`` and starts with a comment line naming its generator.

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``config.hex``
     - a register write before the run, ``{addr[7:0], data[31:0]}`` (40 bits); the run bit is
       not among them
   * - ``stim.hex``
     - one core cycle: ``{ready[7:0], lane7, ..., lane0}`` (136 bits), each lane 16 bits
       ``{valid, 2'b0, data[12:0]}``; ``ready[i]`` is ``det<i>_ready``
   * - ``expect<i>.hex``
     - one detector word of stream ``i``, 64 bits, in transfer order
   * - ``meta.hex``
     - 32-bit values: ``[0]`` stimulus cycles, ``[1]`` drain cycles, ``[2]`` register writes,
       ``[3..10]`` expected word counts of streams 0 to 7, ``[11]`` expected FREQ,
       ``[12..19]`` expected DROPS0 to DROPS7, ``[20]`` expected WEIGHT_ZERO, ``[21]`` expected
       STATUS bits [3:1], ``[22]`` the cycle of the first frame whose ``W`` is not zero (the end
       of the cycle that loads the tile error registers), or all ones

Cycle 0 of the stimulus is a cycle in which the frame counter reads 0 (see the specification,
global loop latency). The bench writes the configuration, sets the run bit, waits until
STATUS.running reads 1, then starts the stimulus at the next cycle 0 of the frame counter.
After the stimulus it holds every ``det<i>_ready`` high and every ``smp<i>_valid`` low for the
drain cycles, and then reads FREQ, DROPS0 to DROPS7, WEIGHT_ZERO and STATUS.

The model simulates from cycle 0 with the reset state, the written settings, and ``Ig`` and
``f`` (and so the tile frequency registers) at ``FREQ_INIT``.

Most cases model a tape signal. Three are directed at settings and state that the others leave
alone:

.. list-table::
   :header-rows: 1

   * - case
     - settings
     - what it exposes
   * - ``limits``
     - ``A`` 10, ``WS`` 3, ``COAST_LEN`` 4, ``REACQ_LEN`` 0
     - With ``A`` above 8 the scaled average ``avg (2^A - 1)`` reaches bit 30 and its high bits
       land inside the 22-bit average. ``WS`` 3 makes bit 3 of the average the weight's last
       bit. Half the tracks are loud and coast through one-sample re-acquisition windows.
   * - ``loop_limits``
     - ``KP`` and ``KI`` 0, ``COAST_LEN`` 0, a tape faster than the step bound
     - Loud tracks keep running on zero weight and drive their integrators into both bounds,
       and the global integrator update is pushed past the positive bound.
   * - ``restart``
     - ``L`` 1, ``THRESHOLD`` 0, ``COAST_LEN`` 3, ``REACQ_LEN`` 2
     - It is replayed after a reset. With ``L`` 1 the slicer threshold is 0, so the first sample
       of a track, which interpolates to 0, is decided +1 and its phase error is the track's
       previous sample, which must read 0 after the reset. Odd streams start with 12 erasures
       and then lose their weight at once (``THRESHOLD`` 0), so their coast state machines must
       start from RUN.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - every detector word of a locked run on all streams; throughput over whole 24-cycle periods
       (``FIGURE samples_per_cycle``), and the activity for power
   * - ``gaps``
     - gaps of several lengths, on and around the strobe cycles, against the model
   * - ``erasures``
     - erasure bursts on 31 of 32 tracks and their return, and disabled tracks
   * - ``dropout,weights``
     - a track returning 0.45 UI off regains weight; all weights zero, then one live track, with
       many coast and re-acquisition windows
   * - ``defect``
     - a full-width defect with a velocity step, and the recovery
   * - ``saturation``
     - the frequency word driven into its bound and back; then a step 3 LSB above the negative
       bound (see below), with every stream's words equal
   * - ``slips``
     - slips in both directions at least eight samples apart, and no slip for a phase dithering
       across a wrap
   * - ``rounding,track_errors``
     - filter sums on exact ties of both signs and at both saturation limits; wrong track fields
   * - ``backpressure``
     - overflow with drops, marker groups and a slip in the first word after a drop; then the
       ``handshake`` case and the handshake resets below, in the same run
   * - ``latency``
     - the loop latency measured at the ports to the last of the 32 tracks, at most 18 cycles
       (``FIGURE loop_latency_cycles``)
   * - ``resets``
     - each reset alone and both together, at the minimum lengths, from a random start, in
       mid-traffic and in every cycle of a register-port transfer; defaults and model-exact
       replays after each reset; a core reset while every buffer owes a marker, after a marker
       group on every stream; the ``restart`` case after a reset that interrupts coasting
       tracks (the ``weights`` case); a write that the port takes during a core reset and the
       master withdraws before ``cfg_ack``, with the configuration reset 0 to 300 ns after the
       core reset ends
   * - ``registers``
     - every register: defaults, read-back, writes while running, read-only and unlisted
       addresses; where a stream stops when the run bit falls; the ``limits`` and
       ``loop_limits`` cases against the model

The ``handshake`` case changes ``det<i>_ready`` in every cycle. Every stream toggles for 300
cycles (odd streams opposite to even ones), ready then stays rare for 1,100 cycles so that each
SRAM holds more than 150 words, and the backlog drains while every stream toggles again, each
starting a cycle after the one before. After a second backlog the ready mask takes a new random
value in every cycle. The generator checks that these stretches change in every cycle and that
nothing is dropped, and the bench requires, on every stream, at least 100 words taken in the
cycle in which ready rose after a wait and 100 followed at once by the next word. The handshake
resets drive ready to known values on every stream at each reset release: 25 configuration
resets alone during the handshake case, with a register read in the first cycle after each, and
the core reset alone and both resets together with each ready phase, with the buffers full when
the reset comes, ``det<i>_valid`` low in the first two cycles and a model-exact replay of the
case afterwards. Every stream must see ready high and low in each of the first two cycles after
every kind of reset. A copy of the output buffer whose read pointer ignores a low ready in the
first cycle after a reset failed the handshake resets (a stale word from before the reset), and
one that holds its read pointer when a transfer empties it failed the handshake case. Because
``det<i>_valid`` stays low until a new word is read after a core reset, no transfer can happen
in the first cycle after it, so a buffer that ignores ready in that cycle alone cannot be told
apart.

False-lock cases
----------------

The false-lock indicator (release 1.1 on) has the cases below, added to existing runs, so there
are still twelve runs. In release 1.1 they ran on a patched copy of the sources; from release 1.2
they are part of ``tests/cases`` and ``tb/gtr_tb.sv``. The generator
checks in the model that each case reaches what it is for, and the bench compares every detector
word with the model bit for bit and reads WEIGHT_ZERO at placed times (inside stream gaps and
while tracks are MOVED or WAITING) against the model.

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - ``false_lock`` (``dropout,weights,false_lock``)
     - a track steps half a UI at default settings: the indicator sets at a count of 127, the
       setting sample keeps its weight, the move later is exactly half a UI, the indicator clears
       at or below ``B``, MOVED counts down to -127 and returns to ARMED; no other track sets it
   * - ``false_lock_edges`` (``erasures,false_lock_edges``)
     - counts of 126 and 127, averages exactly at ``B`` and ``THRESHOLD`` and one above, erasures
       and a disabled track (stop, write, start) while counting and during a move, and the empty
       band once ``THRESHOLD`` is written equal to ``B``
   * - ``false_lock_coast`` (``defect,false_lock_coast``)
     - coast and re-acquisition windows of two samples meeting each move, with restores during
       moves
   * - ``false_lock_band`` (``gaps,false_lock_band``)
     - a fade to 60%, a quiet dropout and a noisy track: a move later, a move earlier into WAITING,
       zero net phase change, the slips of the same case without the indicator
   * - ``false_lock_states`` (``rounding,track_errors,false_lock_states``)
     - the count held at 127 in WAITING, averages above ``THRESHOLD`` counting down in MOVED and
       WAITING, and ``L`` of 3 (``B`` of 0) written in a pause with tracks in every state
   * - ``false_lock_fast``, ``false_lock_slow`` (with ``saturation`` and ``slips``)
     - moves with and against a frequency word of 1.5 x 2^20, where the step's saturation
       shortens the move with the tape to a quarter UI
   * - ``false_lock_loop`` (``saturation,false_lock_fast,false_lock_loop``)
     - strong residual loops (``KP`` 1, ``COAST_LEN`` 0) on noisy tracks, so that moves later meet
       a residual above 2^20 and moves earlier one below -2^20, clamped at plus and minus 2^21
   * - ``false_lock_reset`` (``latency,false_lock_reset``)
     - the core reset alone with tracks in every state and one in its move back; WEIGHT_ZERO read
       in the first cycle after it, defaults, then a replay from the start against the model

Against these cases, the first version of the indicator's RTL (one count, moves later only) failed
six runs, among them ``false_lock_band``, ``false_lock_states`` and ``false_lock_reset``; against
the first version's cases, release 1.0's RTL failed six runs as well. Release 1.0's RTL was not
run against the final cases. The later clamp of
``false_lock_loop`` shows in the model only, because the step's bound hides it in the words at
that tape; the earlier clamp shows in the words.

Every run compares with the model wherever a case is used, and checks the final FREQ, DROPS,
WEIGHT_ZERO and STATUS values. The four-state run (``tb/fourstate.sh``, Icarus) holds every control
output of the top known after reset with no valid sample during reset; it fails with the reset
shortened to zero cycles and with an unknown sample valid.

In every run, from its first configuration reset on, the bench checks that ``cfg_ack`` rises only
while ``cfg_req`` is high. This includes the first two edges of a configuration reset, which
the port runs through while its synchronizer catches up. A request register that powers up set
cannot be reached from the ports, so the ``resets`` run stands in for it with a request that the
master withdraws during a core reset, and the power-up run (``tb/powerup.sh``, Icarus) gives the
registers their power-up values directly. It starts the configuration side out of reset with
its request register set for a write of 1 to CTRL or of 0xFF to TRACK_ENABLE, the core's
acknowledge low and ``cfg_req`` low throughout. ``rst_n`` is low for the first 8 core cycles,
and ``cfg_rst_n`` is low for 4 configuration cycles from 0 to 300 ns after ``rst_n`` rises, in
steps of 10 ns. Each of the 62 cases is a simulation of its own and must read CTRL, STATUS and
every setting at their defaults, with no rise of ``cfg_ack``. The run takes about 45 s.

Two checks need no model. For the run bit, every track is disabled and ``FREQ_INIT`` is 0, so
every loop holds at phase 0 and the filter is a pure delay: a track's interpolated sample
``n`` is its accepted sample ``n - 9``. The streams carry the low bits of the cycle in which
they were sent, so the detector words list exactly which samples were taken in. The interface
description gives the run bit's timing at the feeders and tiles, and the tile takes no sample
while its copy is clear. A stream therefore starts with the sample
sent in the cycle in which the bit rises, and it loses the two samples still in its feeder when
the bit falls. Both writes to CTRL take the same path, so the bench times their requests and
expects the last sample taken in to be the first plus the number of core cycles between the
two requests, less 3. The stream then resumes at the track after the last one taken in, and
STATUS.track_error must stay clear.

For the step bound, every track is disabled, so the step is the frequency word alone. One
sample per track at ``FREQ_INIT`` 2^19 - 6 leaves every phase 6 LSB below a filter phase
boundary, and the tile keeps its phases while the run bit is clear. The run then resumes with
``FREQ_INIT`` 3 above -2^21, so each sample moves the phase 3 LSB up across the boundary, where a
step taken as -2^21 would keep it below. Every stream gets the same samples, so every stream
must give the same words. This compares tiles with each other, so it finds a fault in one tile
and not one shared by all eight.

Settings written at a stop
--------------------------

The pipeline advances only on an accepted sample, so when the streams stop, the last twelve
samples of each tile wait in P1 to P12. A setting written while the run bit is clear reaches a
waiting sample at the stage where the setting acts, and a sample accepted at accept ``n`` moves
into stage Pk at accept ``n + k - 1``. The generator's tile model therefore looks up, for each
stage, the settings in force at the accept that moves the sample into it:

.. list-table::
   :header-rows: 1

   * - setting
     - taken at the edge into
   * - ``TRACK_ENABLE``
     - P1 (the accept)
   * - ``SLICE_LEVEL``, slicer decision and error
     - P7
   * - ``RELIABILITY[3:0]`` (``A``), average update
     - P9
   * - ``SLICE_LEVEL`` (band floor), ``THRESHOLD``, ``RELIABILITY[7:4]`` (``WS``), ``TRACK_LOOP``
       and ``COAST``
     - P10

A stop also loads the global loop with ``FREQ_INIT``, and the model does the same at the pause
cycle. The streams must be idle for at least eight cycles before a pause, so that the frames of
the samples before it have reached the loop. Two cases stop the run with samples that are not
held waiting in the stages concerned:

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - ``average_stop`` (``gaps,false_lock_band,average_stop``)
     - tracks 0 and 1 of tile 0 enabled, a clean signal and ``FREQ_INIT`` at the tape offset
       (0x008312). Four stops write ``RELIABILITY`` 0x56, 0x54, 0x50 and 0x54, each with a sample
       of track 1 of tile 0 waiting in P8 that must take the new ``A`` at the edge into P9
   * - ``settings_stop`` (``slips,false_lock_slow,settings_stop``)
     - ten stops change and restore ``SLICE_LEVEL``, ``THRESHOLD``, ``WS``, ``TRACK_LOOP`` and
       ``COAST``, on tracks with noise of 8 to 250 and a strong track loop (``TRACK_LOOP`` 0xA4)

The generator checks that the waiting samples are not held, that the average of the sample in
P8 differs from one formed with ``avg (2^A - 1)`` taken at the edge into P8 and the shift at the
edge into P9, and that each such average alone changes the words of all eight streams. For
``settings_stop`` it checks that the words change when any one stop's setting is taken one edge
earlier or one edge later than where it acts.

The earlier pause cases come out the same with this lookup, because every sample that waits at
their stops is held, or slices to 0 at both levels, and ``TRACK_ENABLE`` acts at the accept. A
copy of the RTL with the average update split over P8 and P9 fails ``average_stop``, and copies in
which one of the other settings is taken at another edge fail ``settings_stop``; the run record
``runs/r12-function.rst`` lists them.

Mutants
-------

Each level has its own draw: the tile's draw mutates ``gtr_tile`` in all eight instances, and
the top's draw mutates one instance at a time. The bars are 26 of 30 over all modules and
14 of 20 in control logic. The figures below come from::

    signoff run signoff/gtr_tile.toml --only bench,mutants -j 3 --out build/<name>/tile_mut
    signoff run signoff/gtr_top.toml --only bench,mutants -j 3 --out build/<name>/top_mut

and, after the changes, from the same commands with ``--only design,bench,mutants``.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
   * - tile
     - 27 of 30
     - 14 of 20
     - 30 of 30
     - 18 of 20
   * - top
     - 27 of 30
     - 14 of 20
     - 30 of 30, or 28 of 30
     - 19 of 20, or 16 of 20

"Before" is the bench without the directed checks above, "after" the bench with them. Three
runs of the top's draw with the new bench caught the same mutants. They differ only in the
prover's analysis of the survivors, which ran out of memory (``yosys exited with -9``) in one of
them while other jobs loaded the machine, so five mutants that the other two runs proved
equivalent stayed survivors there. The survivors of the first runs, and what answers each:

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - answer
   * - tile 11
     - bit 3 of the average stuck at 0 into the weight shift (``gtr_tile_reliability.sv:92``)
     - ``limits`` case, ``registers`` run
   * - tile 24
     - ``reacq_off`` stuck at 0, so ``REACQ_LEN`` 0 counts as 65536 (``gtr_tile_loop.sv:83``)
     - ``limits`` case
   * - tile 25
     - bit 30 of the scaled average stuck at 1 (``gtr_tile_reliability.sv:51``)
     - ``limits`` case
   * - tile 92
     - the tile's run pin register stuck at 1 (``gtr_tile_input.sv:57``)
     - run bit check, ``registers`` run
   * - tile 95, 97 and 112, top 101
     - the coast state ring, and the detector's sample ring, lose their reset
       (``gtr_tile_loop.sv:142``, ``gtr_tile_detector.sv:80``)
     - ``restart`` replay after a reset of coasting traffic, ``resets`` run
   * - top 19
     - the negative step bound compared as -2^21 + 4 in tile 3 (``gtr_tile_phase.sv:56``)
     - step bound check, ``saturation`` run
   * - top 95
     - ``group_marker`` of buffer 7 held at 0, so a marker group is written as one marker and
       three data words (``gtr_top_buffer.sv:70``)
     - marker groups on every stream, ``resets`` run
   * - tile 94
     - entry 2 of the detector's decision ring keeps its value through a reset
       (``gtr_tile_detector.sv:81``)
     - formal proof, see below
   * - tile 106, top 99
     - the filter's slip direction bits (tile 106), or its occupied bits in tile 6 (top 99), lose
       their reset (``gtr_tile_filter.sv:128``)
     - formal proof, see below
   * - top 5, 90, 93, 100
     - the reset write of the count, state, decision or window ring enabled in every cycle, or
       its reset condition held at 1
     - none, see below
   * - top 16
     - the tail register of output buffer 7 loads without a capture (``gtr_top_output.sv:27``)
     - none, see below

The others change no output. The prover showed these equivalent in the runs of the top's draw
that it finished:

- Top 5, 90, 93 and 100. Each ring's reset branch writes every entry, and in any cycle out of
  reset the shift branch writes every entry too, after it. A reset write that also acts out of
  reset is therefore always overwritten. The tile's draw proves the same change equivalent for
  the window, saved, residual and decision rings.
- Top 16. An extra load of the tail register happens only when the head holds a word, no word
  leaves and the tail is empty. The tail is marked valid only by a capture in the same cycle,
  which loads it again, so the extra value is never read.

The draw takes its numbers from the order of the RTL's expressions, so an RTL change can renumber
it. With release 1.2's RTL, release 1.0's tile 106 is tile 107 and top 99 is top 100; the mutants
themselves are unchanged, and so are the detector and filter files that hold them.

Tile 94, tile 106 and top 99 change no output under any reset that the specification allows,
so no test can kill them, and the prover leaves them. We prove them with ``make formal``
(``formal/run.sh``). The script writes each mutant as a copy of its RTL file under
``build/formal/``, with the module renamed, and runs SymbiYosys on a miter of the original and
the mutant. Every miter contains the tile's own pin registers (``gtr_tile_input``) driven from
free inputs, holds ``scan_en`` at 0, and starts from the all-zero state, as the prover does. It
assumes the core reset rule at the tile's ``rst_n``: low for at least the specification's
minimum of 8 cycles at the start and every time it falls. The ICG cells are modelled as clock
enables (``formal/clock_enables.tcl``), which is exact while the test enable is 0. The residual
from the loops, and the delay line where its contents do not matter, are left free, so a proof
holds for any value that they can take.

- Tile 94. The mutant drops the reset write of entry 2 of the decision ring, so that entry
  keeps its decision through a reset. A kept decision ``a(n-1)`` is only used in
  ``y(n) a(n-1)``, and the first sample of every track after a reset interpolates to 0, because
  the delay line's fill count is reset and the first window lies wholly before it. Step 1 runs
  the pin registers, phase stage, delay line and filter as written, and proves that samples 1
  to 4 after a reset, the first of each track, reach P6 as 0, and that P6 is occupied from the
  sixth accepted sample on. Lemmas carry the zeros through the stages (window, tap samples,
  products, group sums, sum). Step 2 feeds the original and the mutated detector from free
  inputs that keep to step 1, and proves every detector output equal in every cycle. Both steps
  also pass with a reset of one cycle, so this mutant does not depend on the reset length.
- Tile 106 and top 99. Tile 106 drops the reset of the filter's slip direction stages, top 99
  that of its occupied stages. The side band shifts in every cycle of a reset, because every
  clock gate's enable includes the reset, and P1 is cleared at the first reset edge, so after
  six reset cycles every stage holds 0 whether its own reset acts or not. Step 1 runs both
  filters behind the pin registers and the phase stage, and proves the tile outputs ``ipo_*``
  and the sample to the detector equal in every cycle, and the side band to the detector equal
  outside reset. Step 2 proves that the detector reads no side band during a reset: two
  detectors that get the same sample, the same side band outside reset and any side band during
  reset give the same outputs. Step 1 also passes with a 6-cycle reset and fails with 5, so the
  specification's minimum leaves two cycles of margin. The proof of tile 106 does not cover
  top 99, which changes other bits, so top 99 has its own task. Its mutant sits in the filter of
  tile 6, which is the same ``gtr_tile_filter``. The top's reset reaches each tile through plain
  registers only (the synchronizer, the centre stage and the row stage), so a tile's ``rst_n``
  is low for as many cycles as the synchronizer samples the top's pin low, and the tile proof
  holds in the top.

The target runs thirteen tasks. The first nine must pass and the last four, each on a bad
input, must fail, or the target fails:

.. list-table::
   :header-rows: 1

   * - task
     - what it checks
     - engine
     - result
   * - ``tile94_front``
     - tile 94, step 1
     - smtbmc with yices, k-induction of depth 3
     - PASS
   * - ``tile94``
     - tile 94, step 2
     - abc ``scorr`` and ``pdr``
     - PASS, frame 17
   * - ``tile106``
     - tile 106, step 1
     - abc ``scorr`` and ``pdr``
     - PASS, frame 18
   * - ``top99``
     - top 99, step 1
     - abc ``scorr`` and ``pdr``
     - PASS, frame 17
   * - ``side_band``
     - tile 106 and top 99, step 2
     - abc ``scorr`` and ``pdr``
     - PASS, frame 4
   * - ``tile94_front_one``, ``tile94_one``
     - tile 94, steps 1 and 2, with a reset of one cycle
     - as ``tile94_front`` and ``tile94``
     - PASS
   * - ``tile106_six``, ``top99_six``
     - tile 106 and top 99, step 1, with a reset of 6 cycles
     - abc ``scorr`` and ``pdr``
     - PASS
   * - ``tile94_front_fill``
     - step 1, without the lemmas, with the delay line's fill count kept through a reset
     - abc ``bmc3``, depth 50
     - FAIL at step 29, ``sample_p6`` not 0
   * - ``tile94_sample``
     - step 2 with entry 2 of the sample ring reset to 1 instead of 0
     - abc ``bmc3``, depth 50
     - FAIL at step 18, ``phase_error_p8``
   * - ``tile106_short``
     - tile 106, step 1, with a reset of 5 cycles
     - abc ``bmc3``, depth 50
     - FAIL at step 47, ``ipo_slip_dir``
   * - ``side_band_read``
     - step 2 with a detector whose ``occupied_p7`` loads during a reset
     - abc ``bmc3``, depth 50
     - FAIL at step 11, ``occupied_p8``

The PDR and k-induction results are unbounded proofs. The following stays unproved:

- The step from the miters to the tile's outputs rests on the tile's connections, read from
  ``gtr_tile.sv``: the filter's P6 outputs feed only the detector, and the detector's outputs
  only the reliability estimator. While the compared outputs agree, the rest of the tile
  therefore sees the same values in every cycle, and the phase stage the same residual. No tool
  checks this step.
- That every tile gets at least the minimum reset from the top is read from the top's RTL and
  is not proved.
- Scan shift (``scan_en`` high) and start states other than all zeros are not covered.
- In release run release-1 the top's draw left the same five survivors (sign-off 1.6d numbers
  top 5 as 6), and sign-off's analysis of them was stopped for memory (``yosys exited with
  -9``) while other runs shared the machine, so none of the five was tried there; the bars
  passed without it. Sign-off run signoff-run-2 gave the same. The mutants check was then run
  alone on signoff-run-2's databases (``signoff run signoff/gtr_top.toml --only mutants``,
  nothing else on the machine). With two jobs, the first step proved top 6, 90, 93 and 100
  equivalent, and the kernel stopped the second step's yosys at 24 GB while another proof ran
  beside it. With one job the analysis ran to its end in 4,133 s (peak 26 GB): 30 of 30 and
  19 of 20, with top 6, 90, 93 and 100 proved equivalent and top 99 left, which ``make formal``
  proves under the reset rule.
- The sign-off command still counts the three as survivors. Its prover allows resets shorter
  than 6 cycles, under which tile 106 and top 99 do change an output, and it does not decide
  tile 94 in its time. The figures in the first table are therefore unchanged.

The step bound check compares tiles with each other. A fault shared by all eight tiles, as in
the tile's draw, would need a model of a stop and a restart with a new ``FREQ_INIT``, which the
model does not have.

Coverage
--------

Coverage needs 90% of the RTL's lines and of its branches at each level, over all bench runs.
The figures come from::

    signoff run signoff/gtr_tile.toml --only coverage -j 3 --out build/<name>/tile_cov
    signoff run signoff/gtr_top.toml --only coverage -j 3 --out build/<name>/top_cov

.. list-table::
   :header-rows: 1

   * - level
     - lines, before
     - branches, before
     - lines, after
     - branches, after
   * - tile
     - 96.7% (354 of 366)
     - 93.9% (108 of 115)
     - 100% (362 of 362)
     - 100% (111 of 111)
   * - top
     - 97.8% (667 of 682)
     - 96.2% (204 of 212)
     - 100% (678 of 678)
     - 100% (208 of 208)

Before the directed cases, nothing ran a track loop with ``COAST_LEN`` 0 on zero weight, or
pushed a track integrator past its negative bound or the global integrator past its positive
bound. (The saturation case reaches the global bound only from ``FREQ_INIT``.) ``loop_limits``
now does all three. The coefficient table's arms for 10, 12 and 14 taps and its default
are excluded in both sign-off configurations, because every tile is built with 16 taps and no
input can select them. These four points were among the misses before, so the counts after
leave them out of both the covered and the total figures.

Gate-level simulation is sign-off's gatesim check, which runs every bench run on the synthesized
and on the final netlist from three random starts and from all ones. It passed in every sign-off
run that the README reports (24 of 24 items in signoff-run-2). The scan shift simulation through
every chain of the final netlists of both levels (``make check-scan``) passed in release runs
release-1 and release-1.1, whose records give its figures.
