Halling-GTR interface
=====================

This is what is seen at the ports and registers of ``gtr_top``, and at the ports of the
hardened tile ``gtr_tile``. The function behind them is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``smp<i>_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid, i = 0 to 7
   * - ``smp<i>_data``
     - in
     - 13
     - ``clk``
     - west
     - ``{erasure, track[1:0], sample[9:0]}``
   * - ``det<i>_valid``
     - out
     - 1
     - ``clk``
     - east
     - detector word valid
   * - ``det<i>_data``
     - out
     - 64
     - ``clk``
     - east
     - detector word (format in the specification)
   * - ``det<i>_ready``
     - in
     - 1
     - ``clk``
     - east
     - detector accepts the word
   * - ``cfg_clk``
     - in
     - 1
     - 
     - south
     - configuration clock, 8 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - south
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - 
     - south
     - chain inputs; 0 to 7 core, 8 configuration
   * - ``scan_out``
     - out
     - 9
     - 
     - south
     - chain outputs

Port timing: sample inputs arrive 425 ps after the clock, detector outputs are required 470 ps
before the next edge and ``det<i>_ready`` arrives 470 ps after the clock, and the register port
has half the configuration period on each side. All are counted from the mean clock arrival
at the registers.

Sample streams
--------------

A sample is transferred in every cycle in which ``smp<i>_valid`` is high; there is no
back-pressure. Stream ``i`` serves tile ``i`` and its tracks ``4i`` to ``4i + 3``, in the
order 0, 1, 2, 3 of the track field. A sample whose track field is not the expected one is
discarded and sets the track-error status bit. A sample marked as an erasure is interpolated
and buffered like any other, but gives its track zero weight and holds the track's loop.
Samples are ignored while the run bit is clear and while the core is in reset.
The core's copy of the run bit reaches the sample feeders and the tiles in the same cycle. A
stream's first sample taken in is the one sent in the cycle in which that copy rises, and the
two samples still in a feeder when it falls are dropped.

Detector streams
----------------

A word is transferred in every cycle in which ``det<i>_valid`` and ``det<i>_ready`` are both
high, with no latency on ready: no word follows a fall of ``det<i>_ready`` and a word can be
taken in the cycle in which ready rises. ``det<i>_valid`` comes straight from a register and
``det<i>_data`` from one of two registers through a two-input select whose control is a
register, so neither depends on ``det<i>_ready`` in the same cycle. Once valid is high it stays
high with the same data until the word is transferred. Words of stream ``i`` come in
track order 0, 1, 2, 3. A marker word (``[63:61] = 7``) stands for missing words, as the
specification describes. ``det<i>_valid`` is low while the core is in reset and in the cycles
after it until a new word is read.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``:

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable,
   while ``cfg_ack`` is low.
2. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the register's value from the
   cycle in which ``cfg_ack`` rises until ``cfg_ack`` falls.
3. The master drops ``cfg_req``; ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` may then change.
4. The block drops ``cfg_ack``. The master may then raise the next request.

A transfer takes a few configuration cycles, set by the two synchronizers. No request is
accepted while either domain is in reset: the configuration side waits for its own reset to
end, and a request that is waiting when the core reset ends is served after it.

Reset interaction
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event during a transfer
     - outcome
   * - core reset before the core has taken the request
     - the request waits and is served after the core reset ends (a write then lands on the
       default settings)
   * - core reset after the core has taken the request
     - the transfer completes with its data; a write's effect is cleared by the reset
   * - configuration reset before ``cfg_ack`` rises
     - ``cfg_ack`` stays low. The core may or may not perform the access, depending on whether
       it saw the request before it fell; the order is free. Address and data are never
       mixed, because they are not reset and load only for a new request.
   * - configuration reset after ``cfg_ack`` rises
     - ``cfg_ack`` and ``cfg_rdata`` clear; the access has happened
   * - ``cfg_req`` falls before ``cfg_ack`` rises (outside the handshake)
     - as a configuration reset before ``cfg_ack`` rises: ``cfg_ack`` stays low, and the core may
       or may not perform the access. While the core is in reset it never does.
   * - both resets, in any order and at any time
     - each side behaves as above. A request register that powered up set is cleared at the
       first ``cfg_clk`` edge, because ``cfg_req`` is low, and the core takes no request in its
       first 64 cycles after reset, so no access is performed and ``cfg_ack`` does not rise. After
       both resets every register holds its default, and the port is idle within 8 configuration
       cycles of the later one's end.

Register map
------------

Addresses are word addresses. An address that is not listed reads 0 and ignores writes. Bits
outside a register's fields read 0 and ignore writes, so FREQ_INIT is not sign-extended.
Writes to read-only registers are ignored. A *setting* can be written only while the run bit is
clear: a write to a setting while running is acknowledged, changes nothing, and sets
``write_error``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - default
     - description
   * - 0x00
     - CTRL
     - [0] run
     - read/write at any time
     - 0
     - starts and stops processing
   * - 0x01
     - STATUS
     - [0] running, [1] write_error, [2] track_error, [3] overflow
     - [0] read only; [3:1] sticky, write 1 to clear
     - 0
     - status
   * - 0x02
     - TRACK_ENABLE
     - [31:0], bit ``4i + k`` for track ``k`` of tile ``i``
     - setting
     - 0xFFFFFFFF
     - a disabled track has zero weight and a held loop
   * - 0x03
     - SLICE_LEVEL
     - [9:0] ``L``
     - setting
     - 200
     - slicer level; from release 1.1 also sets the false-lock band floor ``(L * L) >> 4``
   * - 0x04
     - TRACK_LOOP
     - [3:0] ``KP``, [7:4] ``KI``
     - setting
     - KP 8, KI 15
     - track loop shifts
   * - 0x05
     - GLOBAL_LOOP
     - [3:0] ``GKP``, [7:4] ``GKI``
     - setting
     - GKP 2, GKI 8
     - global loop shifts
   * - 0x06
     - RELIABILITY
     - [3:0] ``A``, [7:4] ``WS``
     - setting
     - A 4, WS 5
     - averaging and weight shifts
   * - 0x07
     - THRESHOLD
     - [21:0]
     - setting
     - 8192
     - average above which the weight is zero; from release 1.1 also the top of the false-lock
       band
   * - 0x08
     - FREQ_INIT
     - [23:0] signed
     - setting
     - 0
     - frequency word at the start of a run
   * - 0x09
     - COAST
     - [15:0] ``COAST_LEN``, [31:16] ``REACQ_LEN``
     - setting
     - 1024, 64
     - coast and re-acquisition lengths in samples of a track; ``COAST_LEN`` 0 disables coasting
   * - 0x0A
     - FREQ
     - [23:0] signed, sign-extended to 32 bits
     - read only
     - 
     - the global frequency word at the centre
   * - 0x0B
     - WEIGHT_ZERO
     - [31:0], bit per track as in TRACK_ENABLE
     - read only
     - 0
     - the track's latest sample had zero weight (held, above THRESHOLD, or from release 1.1
       with the false-lock indicator set)
   * - 0x0C
     - ID
     - [31:0]
     - read only
     - 0x47545201
     - block identifier
   * - 0x10 to 0x17
     - DROPS0 to DROPS7
     - [31:0]
     - read only
     - 0
     - words dropped by buffer ``i``, including marker groups

``running`` follows the core's copy of the run bit. ``track_error`` is set by any tile's
track-error pulse, and ``overflow`` by any dropped group. A write of 1 to a sticky bit in the
same cycle as a new event leaves it set.

Tile ports
----------

Every tile output comes straight from a register and every input goes straight into one,
placed at the pin edge that faces the spine. The tile's port budget is half the period on each
side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 13
     - sample stream from the feeder
   * - ``frq_word``, ``frq_strobe``
     - in
     - 24, 1
     - frequency word and frame strobe
   * - ``set_run``
     - in
     - 1
     - run bit
   * - ``set_enable``
     - in
     - 4
     - track enables
   * - ``set_level``
     - in
     - 10
     - slicer level
   * - ``set_kp``, ``set_ki``
     - in
     - 4, 4
     - track loop shifts
   * - ``set_avg_shift``, ``set_weight_shift``
     - in
     - 4, 4
     - reliability shifts
   * - ``set_threshold``
     - in
     - 22
     - weight threshold
   * - ``set_coast``, ``set_reacq``
     - in
     - 16, 16
     - coast and re-acquisition lengths
   * - ``ipo_valid``, ``ipo_track``, ``ipo_sample``, ``ipo_slip``, ``ipo_slip_dir``
     - out
     - 1, 2, 10, 1, 1
     - interpolated sample
   * - ``err_sum``, ``err_weight``
     - out
     - 22, 10
     - frame sums of weighted error and weight
   * - ``sts_track_error``
     - out
     - 1
     - one-cycle pulse per discarded sample
   * - ``sts_weight_zero``
     - out
     - 4
     - latest weight of each track was zero
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
