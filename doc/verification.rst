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
     - the frequency word driven into its bound and back
   * - ``slips``
     - slips in both directions at least eight samples apart, and no slip for a phase dithering
       across a wrap
   * - ``rounding,track_errors``
     - filter sums on exact ties of both signs and at both saturation limits; wrong track fields
   * - ``backpressure``
     - overflow with drops, marker groups and a slip in the first word after a drop
   * - ``latency``
     - the loop latency measured at the ports to the last of the 32 tracks, at most 18 cycles
       (``FIGURE loop_latency_cycles``)
   * - ``resets``
     - each reset alone and both together, at the minimum lengths, from a random start, in
       mid-traffic and in every cycle of a register-port transfer; defaults and model-exact
       replays after each reset
   * - ``registers``
     - every register: defaults, read-back, writes while running, read-only and unlisted addresses

Every run compares with the model wherever a case is used, and checks the final FREQ, DROPS,
WEIGHT_ZERO and STATUS values. The four-state run (``tb/fourstate.sh``, Icarus) holds every control
output of the top known after reset with no valid sample during reset; it fails with the reset
shortened to zero cycles and with an unknown sample valid.

Mutants
-------

The mutant check passes its bars at both levels (the top's draw and the tile's draw). These
survivors of the last draws are open, each needing a directed test:

- resets of pipeline and ring state that the replays after a reset do not expose, because the
  pipeline refills before its first output is compared: the filter's occupied and slip bits
  (``rtl/gtr_tile_filter.sv``), the detector's sample and decision rings
  (``rtl/gtr_tile_detector.sv``), the coast state ring (``rtl/gtr_tile_loop.sv``) and the
  buffer's owed-marker flag (``rtl/gtr_top_buffer.sv``), which needs a core reset while a marker
  is owed;
- a constant bit of the negative step bound (``rtl/gtr_tile_phase.sv``); only a step sum within
  4 LSB below ``-2^21`` tells them apart;
- the tile's run pin stuck at 1 (``rtl/gtr_tile_input.sv``), which needs samples offered while the
  run bit is clear with traffic compared afterwards;
- ``REACQ_LEN`` of 0 (``rtl/gtr_tile_loop.sv``), which no case programs;
- a high bit of the scaled average and one bit of the average into the weight shift
  (``rtl/gtr_tile_reliability.sv``), which need averaging shifts above 8 with large errors.

Not run yet: gate-level simulation of the synthesized and final netlists, and the scan shift
simulation on the final netlists.
