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
