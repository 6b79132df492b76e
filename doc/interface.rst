Quenda-CORR interface
=====================

This document specifies what is seen at the ports and registers of
``quenda_corr``, of its 64-lane derivative ``quenda_corr_l64`` and of its 144
MHz speed grade ``quenda_corr_f144``. It is written so that each block can be
verified from it alone. The arithmetic
of the correlation is given in `Profile arithmetic`_ and is computed in the same
way by the reference model.

Ports
-----

All ports of one interface are timed on the clock named in the table. Inputs are
sampled on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz (144 MHz on ``quenda_corr_f144``)
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     -
     - Ring reset, active low, asserted asynchronously
   * - ``adc_valid``
     - in
     - ``clk``
     - A sample is present on ``adc_i`` and ``adc_q``
   * - ``adc_i[11:0]``, ``adc_q[11:0]``
     - in
     - ``clk``
     - In-phase and quadrature sample, two's complement
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - One range bin: I in bits 31:0 and Q in bits 63:32, each sign-extended
       from 30 bits
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Last beat of a channel's packet (last bin of channel 0 or 1)
   * - ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - Bit 0 is the virtual channel of the beat. Bit 1 marks bin 0 of each
       channel.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - Ring bytes from the upstream node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - Ring bytes to the downstream node; ``ring_out_data`` is 0 while
       ``ring_out_valid`` is low
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Must be 0 in functional operation.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chain inputs and outputs
   * - ``mbist_en``
     - in
     - async
     - Memory BIST request, synchronized inside
   * - ``mbist_done``, ``mbist_fail``
     - out
     - ``clk``
     - Memory BIST result

Lane count
----------

The lane count ``LANES`` sets the number of range bins, ``BINS = 6*LANES``, in
each channel. ``LANES`` is 48 in ``quenda_corr`` and 64 in ``quenda_corr_l64``.
The two blocks have the same ports, registers, clocks and timing, and differ
only in the figures below. Firmware reads ``LANES`` from bits 7:0 of ``ID`` and
takes the bin count, and with it the length of the profile, from that field.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quenda_corr``
     - ``quenda_corr_l64``
   * - ``ID``
     - 0x51430630
     - 0x51430640
   * - ``LANES``
     - 48
     - 64
   * - ``BINS``, bins in each channel
     - 288
     - 384
   * - Beats in a profile
     - 576
     - 768
   * - Bin that carries ``tlast``
     - 287
     - 383
   * - Bytes in a channel's packet
     - 2,304
     - 3,072
   * - ``m_axis_tready`` low before a drop, shortest interval
     - at least 600 cycles
     - at least 600 cycles (about 630)

``quenda_corr_l64`` draws more supply current than ``quenda_corr`` and has its
own outline, supply taps and scan chain lengths, which the design
specification gives (Derivative quenda_corr_l64).

Operation
---------

Software loads a code and a configuration over the register ring, commits them
and issues a start. The core then counts every valid sample. The first valid
sample after the start has been accepted by the core is chip 0 of repetition 0
of the first interval. The SoC starts the sample stream only after ``STATUS``
shows ``RUNNING``, so the code phase is known.

An interval is ``L*M`` consecutive samples, where ``L`` is the code length in
chips and ``M`` the number of code repetitions. Intervals follow each other with
no gap. At the end of each interval the block sends one profile on the stream
and the next interval is already being accumulated.

Samples are expected every sixth ``clk`` cycle on average. The spacing of two
samples may vary, but a sample must never arrive for a sample buffer that the
core has not yet finished replaying (see `Overrun`_). Samples every sixth cycle
from the first one after ``RUNNING`` reads 1 never do.

Profile arithmetic
------------------

Samples are numbered ``t = 0, 1, 2, ...`` from the first valid sample after the
start. Interval ``i`` holds the samples from ``t0 = i*L*M`` onwards. Within the
interval the sample ``t0 + u`` has repetition ``k = u div L``, chip index
``n = u mod L`` and segment ``s = n div 64``. The interval uses the code
``c[0..L-1]``, offset ``OFFSET``, and sign rows ``S0`` and ``S1`` that were in
force when it started (see `Commit and code swap`_).

For bin ``b`` (0 to ``BINS-1``) the range is ``r = OFFSET + b``. The partial sum
of bin ``b`` over one segment is

.. code-block:: text

   P(b, k, s) = sum over n = 64*s .. 64*s+63 of  x(n) * (c[(n - r) mod L] ? -1 : +1)

separately for I and Q, where ``x(n)`` is the sample of chip index ``n`` in
repetition ``k``.

Each partial sum is signed by the sign row of its channel at the repetition
that transmitted the chip under the middle of the segment. That repetition is

.. code-block:: text

   h(b, k, s) = (k + floor((64*s + 32 - r) / L)) mod M

and the accumulated bin of channel ``ch`` is

.. code-block:: text

   A(ch, b) = sum over k = 0..M-1, s = 0..L/64-1 of  (Sch[h(b, k, s)] ? -1 : +1) * P(b, k, s)

taken modulo 2^30 and read as a 30-bit two's-complement number. A sign row bit
of 0 adds and a bit of 1 subtracts. Bit ``j`` of a sign row belongs to
repetition ``j``. The first repetitions of an interval see echoes that were
sent at the end of the previous one, and ``h`` then wraps to the last
repetitions of the same sign rows.

Note that the sign of a whole segment is taken at its middle, so at most 32
chips of one bin and segment carry the sign of the neighbouring repetition.
With one constant row and one alternating row and an even ``M`` the leakage
between channels stays below ``32/L`` of a target's amplitude.

Profile stream
--------------

Each profile is ``2*BINS`` beats: channel 0 bins 0 to ``BINS-1``, then channel
1 bins 0 to ``BINS-1``. Each channel is an AXI4-Stream packet of its own, ended
by ``tlast`` on its bin ``BINS-1``, so that a DMA in packet mode writes each
virtual transmit channel to a buffer of its own. Release 1.0 set ``tlast`` on
channel 1 only.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``tdata[29:0]``
     - ``A(ch, b)`` I part
   * - ``tdata[31:30]``
     - copies of bit 29
   * - ``tdata[61:32]``
     - ``A(ch, b)`` Q part
   * - ``tdata[63:62]``
     - copies of bit 61
   * - ``tuser[0]``
     - ``ch``
   * - ``tuser[1]``
     - 1 when ``b`` is 0
   * - ``tlast``
     - 1 on bin ``BINS-1`` of each channel

The stream follows AXI4-Stream. Once ``m_axis_tvalid`` is high it stays high,
with stable ``tdata``, ``tuser`` and ``tlast``, until ``m_axis_tready`` is high
on a rising edge, except when the core is reset or enters BIST. The block never
waits for ``m_axis_tready`` before asserting ``m_axis_tvalid``.

Profiles leave in the order of their intervals. A profile starts only after the
last bin of its interval has been written. From an interval's last sample to
the first beat of its profile there are at most 460 ``clk`` cycles when the
samples come every sixth cycle, ``m_axis_tready`` is high and the previous
profile has been sent. Samples that come early delay the first beat by the
cycles they gain.

Accumulator buffers and dropped intervals
-----------------------------------------

There are two accumulator buffers. An interval accumulates into one buffer
while the previous interval's profile drains from the other. The buffer of an
interval is chosen when its context is chosen (see `Commit and code swap`_). An
interval takes a buffer that neither accumulates nor drains, and is dropped
whole when there is none, because ``m_axis_tready`` was low for long. A buffer
drains until its last beat leaves the drain: at that beat's handshake, on
``quenda_corr_f144`` when it enters the register slice at the pins. Its samples
are counted, so
the code phase is kept, but nothing is accumulated and no profile is sent. The
sticky flag ``DROPPED`` is set and ``DROP_COUNT`` counts the interval. No
profile ever mixes two intervals.

The shortest interval, ``L*M`` = 256 chips, lasts 1,536 cycles. At that length
``m_axis_tready`` may be low for the number of cycles given in `Lane count`_ in
any 1,536 consecutive cycles before an interval is dropped. Longer intervals
allow longer stalls.

Overrun
-------

Samples are written into two sample buffers of 64 samples in turn. A buffer is
replayed for 384 cycles once it is full. An overrun occurs when a sample
arrives for a buffer that is full and not yet replayed to the end. The core then
abandons the interval in progress (no profile is sent for it and a profile
already draining is completed), sets the sticky flag ``OVERRUN``, clears
``RUNNING`` and ignores samples until the next ``START``.

Register ring
-------------

Frames
~~~~~~

A frame is nine bytes on ``ring_in_data``, one byte on each ``ring_clk`` cycle
in which ``ring_in_valid`` is high. Frames are separated by at least one cycle
with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 ``SERVED``, bits 6:0 hop count
   * - 1
     - bits 1:0 operation (0 read, 1 write, 2 and 3 refused), bits 7:2 zero
   * - 2, 3
     - register address, high byte first
   * - 4 to 7
     - data, most significant byte first
   * - 8
     - bit 0 ``ERROR``, set by the serving node; bits 7:1 zero

Every byte passes through the node in exactly one ``ring_clk`` cycle, so
``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle.
``ring_out_data`` is 0 in every cycle in which ``ring_out_valid`` is low,
after reset too, so the next node of the daisy chain sees no stale byte
between frames. The node changes a
frame as follows.

.. list-table::
   :header-rows: 1

   * - Byte 0 as received
     - Node action
   * - ``SERVED`` = 1
     - Forwards the frame unchanged
   * - ``SERVED`` = 0, hop count above 0
     - Decrements the hop count and forwards the rest unchanged
   * - ``SERVED`` = 0, hop count 0
     - Serves the frame: sends byte 0 with ``SERVED`` set, replaces bytes 4 to
       7 with the read data for a read (with the received bytes for a write),
       and replaces byte 8 with its status

A controller therefore addresses the ``n``-th node downstream with hop count
``n``, and a frame that returns with ``SERVED`` = 0 found no node.

A write takes effect on the ``ring_clk`` edge that receives byte 7. A read
returns the register's value at the edge that receives byte 4. A frame that
ends before byte 7 performs no operation and sets no ``REFUSED``; it is
forwarded with byte 0 changed as above and, for a read, the read data in bytes
4 to 6. Bytes after byte 8 are forwarded unchanged.

An access is refused, with ``ERROR`` set and no effect, when the address is not
in the register map, its two low bits are not zero, the operation is not a read
or write, a read-only register is written or a write-only register is read, or
the rules below refuse it. A refused read returns 0 in bytes 4 to 7; a refused
operation 2 or 3 forwards them as received.

Registers
~~~~~~~~~

All registers are in the ``ring_clk`` domain, so a read never waits for the
core. Status from the core is copied into them continuously, and a change in
the core is seen in ``STATUS`` within 20 ``ring_clk`` cycles. Unused bits read
as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - bits 31:16 0x5143, bits 15:8 ``REVISION``, bits 7:0 ``LANES``;
       ``REVISION`` is 0x06 (0x01 in release 1.0, 0x02 in release 1.1,
       0x03 in releases 1.2 and 1.3, 0x04 in release 1.4, 0x05 in
       release 1.5)
   * - 0x0004
     - ``COMMAND``
     - WO
     - bit 0 ``START``, bit 1 ``STOP``, bit 2 ``COMMIT``, bit 3 ``SWAP``
   * - 0x0008
     - ``STATUS``
     - RO
     - bit 0 ``RUNNING``, bit 1 ``CORE_IN_RESET``, bit 2 ``COMMIT_PENDING``,
       bit 3 ``CODE_VALID``, bit 4 ``CODE_BUSY``, bit 5 ``ACTIVE_BUFFER``,
       bit 6 ``BIST_ACTIVE``, bit 7 ``BIST_DONE``, bit 8 ``BIST_FAIL``,
       bit 9 ``PROFILE_BUSY``
   * - 0x000C
     - ``STICKY``
     - RW1C
     - bit 0 ``OVERRUN``, bit 1 ``DROPPED``, bit 2 ``CORE_RESET_SEEN``,
       bit 3 ``REFUSED``
   * - 0x0010
     - ``DROP_COUNT``
     - RO
     - bits 15:0 dropped intervals since the last core reset, wrapping
   * - 0x0014
     - ``BIST_FAIL_MAP``
     - RO
     - bits 11:0 one fail bit a macro, in the order of `Memory BIST`_
   * - 0x0020
     - ``CODE_LENGTH``
     - RW
     - bits 5:0 ``L/64 - 1``
   * - 0x0024
     - ``REPETITIONS``
     - RW
     - bits 5:0 ``M - 1``
   * - 0x0028
     - ``OFFSET``
     - RW
     - bits 11:0 range offset in chips
   * - 0x0030, 0x0034
     - ``SIGN0_LO``, ``SIGN0_HI``
     - RW
     - sign row of channel 0, repetitions 0 to 31 and 32 to 63
   * - 0x0038, 0x003C
     - ``SIGN1_LO``, ``SIGN1_HI``
     - RW
     - sign row of channel 1
   * - 0x0100 + 8*w
     - ``CODE_LO[w]``
     - WO
     - chips ``64*w`` to ``64*w + 31`` of the loadable code buffer, bit 0 first
   * - 0x0104 + 8*w
     - ``CODE_HI[w]``
     - WO
     - chips ``64*w + 32`` to ``64*w + 63``; this write sends word ``w``

``w`` runs from 0 to 63. The configuration registers from 0x0020 to 0x003C are
pending values: the core reads them only through a commit. ``REFUSED`` is set
whenever the node refuses an access.

Status fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``RUNNING``
     - The core counts samples. Set when a start reaches the core, cleared by
       a stop, an overrun, a core reset or BIST.
   * - ``CORE_IN_RESET``
     - ``rst_n`` is low, or was released less than a few cycles ago
   * - ``COMMIT_PENDING``
     - A commit was accepted and the core has not yet taken it, or the core
       has chosen a commit with ``SWAP`` for an interval whose replay has not
       started (see `Commit and code swap`_)
   * - ``CODE_VALID``
     - A commit with ``SWAP`` was accepted since the last core reset, ring
       reset or BIST
   * - ``CODE_BUSY``
     - A code word is on its way to the core
   * - ``ACTIVE_BUFFER``
     - The code buffer that the core correlates with; words are written into
       the other one
   * - ``BIST_ACTIVE``, ``BIST_DONE``, ``BIST_FAIL``
     - The core's memory BIST state, as on ``mbist_done`` and ``mbist_fail``
   * - ``PROFILE_BUSY``
     - A profile is owed to the stream. Set at the ``clk`` edge that takes the
       last sample of an interval that sends a profile, and held through its
       accumulation and drain until the handshake of the last beat of the
       last profile owed (``tlast`` of channel 1). A dropped interval and an
       interval abandoned by an overrun owe none. A core reset or BIST clears
       it, since both abandon the stream. Added in release 1.2 and set from
       the last sample since release 1.4.

Every status copy takes all the core fields of ``STATUS`` in the same ``clk``
cycle, so ``RUNNING`` and ``PROFILE_BUSY`` of one read always describe the same
moment in the core, at most 20 ``ring_clk`` cycles old. A stop clears
``RUNNING`` at the edge that takes the stopped interval's last sample, which is
the edge that sets ``PROFILE_BUSY`` for its profile. A read that shows both at 0
therefore shows a stopped core that owed no profile, and no profile can become
owed after that moment until the next ``START``.

Stopping before BIST or a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST and a core reset cut a packet that is on its way. Firmware that wants
every profile of a stopped run, with no packet cut, takes these steps:

1. Write ``STOP``.
2. Read ``STATUS`` until one read shows ``RUNNING`` 0 and ``PROFILE_BUSY`` 0.
   Under back-pressure on ``m_axis_tready`` this takes as long as the stream
   needs.
3. Raise ``mbist_en`` or pull ``rst_n`` low.

Both bits must be 0 in the same read. A read with ``PROFILE_BUSY`` 0 and
``RUNNING`` 1 can come from a copy taken before the stopped interval's last
sample, whose profile is still to come. No wait is needed between the steps,
because the read of step 2 shows one moment of the core (`Status fields`_).

A part with ``REVISION`` 0x03 (releases 1.2 and 1.3) sets ``PROFILE_BUSY`` only
when the drain takes the profile, once its last bin has been written, up to 460
``clk`` cycles after the interval's last sample (`Profile stream`_). Firmware
for such a part waits, after a read that shows ``RUNNING`` 0, at least 460
``clk`` cycles and then 20 ``ring_clk`` cycles (4.6 us at the nominal clocks)
before it polls ``PROFILE_BUSY``, so that the profile of the last interval has
reached the drain and the status copy shows it. Without that wait a read in the
gap between the last sample and the drain finds ``PROFILE_BUSY`` at 0, and the
profile of the last interval is lost or its first packet cut. Parts with
``REVISION`` 0x02 or lower have no ``PROFILE_BUSY``, and bit 9 reads 0.

Commands
~~~~~~~~

A ``COMMAND`` write must set exactly one of ``START``, ``STOP`` and ``COMMIT``.
``SWAP`` is read only with ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Effect
   * - ``START``
     - not ``RUNNING``, ``CODE_VALID``, core not in reset, ``BIST_ACTIVE`` 0
     - The core starts counting samples from chip 0 of the first interval.
   * - ``STOP``
     - core not in reset, ``BIST_ACTIVE`` 0
     - The samples of the interval in progress are still taken and its
       profile is sent. ``RUNNING`` clears at the edge that takes its last
       sample, and later samples are ignored.
   * - ``COMMIT``
     - no ``COMMIT_PENDING``, no ``CODE_BUSY``, core not in reset,
       ``BIST_ACTIVE`` 0,
       and ``L*M`` of the pending values at least 256
     - The pending configuration, and with ``SWAP`` the loaded code buffer,
       become the core's for the next interval. ``COMMIT_PENDING`` is set
       until the core has taken it.

``START`` and ``STOP`` travel to the core on one handshake, and either is
refused while the previous one is still on its way: until a status copy taken
after the core acted on it has arrived, 11 to 16 ``ring_clk`` cycles after the
edge that takes its byte 7 (up to 23 where the synchronizers resolve late). So
a ``START`` or ``STOP`` in the frame right after another is refused, and no
``START`` is judged on a ``RUNNING`` that predates the last command.
``COMMIT`` has a handshake of its own. Every other ``COMMAND`` write is refused.

Commit and code swap
~~~~~~~~~~~~~~~~~~~~

Each interval is processed with one context: ``L``, ``M``, ``OFFSET``, the sign
rows, the code buffer and the accumulator buffer. The context of an interval is
chosen once, 64 cycles before the replay of its first segment starts, and the
context of a run's first interval when the ``START`` reaches the core (once the
stopped run's last segment has started its replay, if it still waits); both
are before the first code word of that interval is read. A commit that reaches the
core before that moment is used by that interval. A commit that reaches it
later waits for the following interval. A core that is not running takes a
commit at once, once the replay of its last segment has ended.

From an accepted commit until the core has taken it (``COMMIT_PENDING``),
writes to the configuration registers, code writes and further commits are
refused. The core takes the commit, and ``COMMIT_PENDING`` clears, only when
the interval that uses it starts its replay, so that the old code buffer is
never written while it is read. After that the buffer that was active becomes
the loadable one.

A ring reset clears ``COMMIT_PENDING`` and withdraws a commit that the core has
not yet chosen for an interval, which is then lost. A commit that the core has
already chosen is used by that interval even if a ring reset follows before
its replay starts. A commit accepted after the ring reset is never taken by
that start: it stays pending, with ``COMMIT_PENDING`` set, until the next
interval chooses it and starts its replay, or until a core that is not running
takes it. So every interval uses one whole
configuration, and a commit that ``STATUS`` shows as pending is used. Parts
with ``REVISION`` 0x04 or lower acknowledge such a later commit at the start
of the interval that uses the earlier one, so it is lost while
``COMMIT_PENDING`` reads 0.

A commit with ``SWAP`` that the core has chosen for an interval keeps
``COMMIT_PENDING`` set from the core's side until that interval starts its
replay, also when a ring reset has cleared the ring side's record of the
commit. Until then that interval reads the buffer that code words would be
written into, so no code word, configuration write or commit is accepted:
each is refused as while any commit is pending, and ``REFUSED`` is set. Once
the replay has started, ``COMMIT_PENDING`` clears, the buffer that was active
is the loadable one, and code words go there. A context is chosen only
while the core runs, and a stop still takes the samples of the interval in
progress, so the interval starts its replay once its first segment of samples
has arrived. An overrun, which gives up the interval being sampled, a core
reset and BIST clear the choice at once. A code word offered with no such interval waiting
goes into the loadable buffer as before, so firmware that loads a code after
a ring reset only has to wait for ``COMMIT_PENDING`` to read 0, as after any
commit, and needs no stop. When ``COMMIT_PENDING`` clears this way after a
ring reset, ``ACTIVE_BUFFER`` can still read the old buffer for up to 20
``ring_clk`` cycles. The reason for holding the refusal in the core is
that the core alone knows whether a chosen interval still has to read the
loadable buffer: a ring reset clears every ring-side record of the commit,
and a flag kept on the ring side would be lost with it.

Parts with ``REVISION`` 0x05 or lower clear ``COMMIT_PENDING`` at a ring
reset even while such an interval waits, and accept the next code word into
the buffer that interval reads, so its profile matches no whole configuration
and ``STATUS`` shows nothing of it. Firmware for those parts stops the core
and waits for ``RUNNING`` 0 and ``PROFILE_BUSY`` 0 before it loads a code
after a ring reset (integration notes).

Code loading
~~~~~~~~~~~~

A ``CODE_LO[w]`` write stores 32 chips on the ring side. A ``CODE_HI[w]`` write
sends word ``w`` with the 32 chips of the last ``CODE_LO`` write, whatever its
``w``, to the loadable buffer of the core, and
``CODE_BUSY`` is set until the core has written it. A ``CODE_HI`` write while
``CODE_BUSY`` is set, while the core is in reset or in BIST, or while
``COMMIT_PENDING`` is set (a commit pending, or an interval chosen with
``SWAP`` waiting for its replay) is refused. A frame of the ring takes ten ``ring_clk`` cycles, which
is longer than a word's transfer, so a controller that sends one write a frame
is never refused for ``CODE_BUSY``.

Code words cannot be read back. The code of chip index ``n`` is bit ``n mod 64``
of word ``n div 64``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``clk`` domain)
     - Ring side (``ring_clk`` domain)
   * - ``rst_n`` low alone
     - Stops at once, drops ``m_axis_tvalid``, discards both accumulator
       buffers and the interval in progress, ignores samples, clears
       ``RUNNING``. The code buffers are no longer valid.
     - Keeps forwarding frames. ``CORE_IN_RESET`` is set while the core is in
       reset, ``CORE_RESET_SEEN`` is set, ``CODE_VALID`` and
       ``COMMIT_PENDING`` clear, and a code word in flight is lost.
       ``START``, ``COMMIT`` and ``CODE_HI`` writes are refused while the core
       is in reset. A drop or overrun in the 20 ``ring_clk`` cycles before the
       reset may set no ``STICKY`` flag.
   * - ``ring_rst_n`` low alone
     - Keeps running with the context that it last took, and uses a commit
       that it has already chosen for an interval. A commit, start, stop or
       code word that had not reached the core is lost. An interval chosen
       with ``SWAP`` that waits for its replay keeps ``COMMIT_PENDING`` set
       after the release.
     - Stops forwarding (``ring_out_valid`` low), returns every register to
       its reset value, and after release ignores ``ring_in_*`` until
       ``ring_in_valid`` has been low for one cycle. ``DROP_COUNT`` reads 0
       until the first status copy after the release; an overrun or drop
       before that copy sets no ``STICKY`` flag.

After a core reset the core waits for a start, and a start is refused until a
code has been written and committed with ``SWAP`` again. The pending
configuration registers keep their values over a core reset. After a ring reset
``CODE_VALID`` is 0, so a core that has stopped needs a new code and commit
before it can start again. Firmware that loads a code after a ring reset
first reads ``STATUS`` until ``COMMIT_PENDING`` reads 0, as after any commit
(`Commit and code swap`_).

Each reset is synchronized into the other domain, in its assertion and its
release, and clears that domain's half of every crossing synchronously, so a
reset of one domain never produces a spurious transfer in the other.
Because the other domain sees each reset through a two-stage synchronizer,
``rst_n`` must stay low for at least three ``ring_clk`` cycles (120 ns) and
``ring_rst_n`` for at least three ``clk`` cycles. A shorter pulse resets its
own domain but may be missed by the other one.

Each domain leaves reset on the second rising edge of its clock after its reset
pin rises, because the release passes through a two-stage synchronizer. A
request in the first cycle after that is handled normally. The ring node also
needs ``ring_in_valid`` low on one rising edge after it leaves reset, so the
first frame that it takes can start on the fourth rising edge of ``ring_clk``
after ``ring_rst_n`` rises. A frame that starts earlier is neither served nor
forwarded.

Register reset values
~~~~~~~~~~~~~~~~~~~~~

``CODE_LENGTH``, ``REPETITIONS``, ``OFFSET`` and the sign rows reset to 0.
``STICKY`` resets to 0 and ``DROP_COUNT`` to 0. After both resets together
``CORE_RESET_SEEN`` may read 1.

Memory BIST
-----------

Raising ``mbist_en`` runs a March C- test on all twelve macros through their
BIST ports at the ``clk`` rate. While ``mbist_en`` is high the core is held idle
as in a core reset: ``RUNNING`` clears, ``m_axis_tvalid`` drops and samples are
ignored. ``mbist_done`` rises when the test ends and stays high until
``mbist_en`` falls; ``mbist_fail`` is valid while ``mbist_done`` is high. The
test leaves every macro cleared. ``BIST_FAIL_MAP`` keeps the result of the last
test until the next one starts or a core reset clears it to 0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Macro
   * - 0, 1
     - code buffer 0 and 1
   * - 2, 3
     - sample buffer 0 and 1
   * - 4 to 11
     - accumulator channel 0 buffer 0 I, Q, buffer 1 I, Q, then channel 1 in
       the same order

The ring side learns of the test through ``BIST_ACTIVE``. It reads 1 from the
first status copy taken after the core sees the request until the core has been
released from the test. The core is released when ``mbist_en`` falls after
``mbist_done`` has risen, or a few ``clk`` cycles after ``mbist_en`` falls
during the test. Every request that the core sees is shown in at least one
status copy, however short the request, so none is missed by the ring side.
``BIST_ACTIVE`` reads 1 within 20 ``ring_clk`` cycles after ``mbist_en`` rises,
and reads 0 again within 30 ``ring_clk`` cycles after ``mbist_en`` falls.

While ``BIST_ACTIVE`` reads 1, ``START``, ``STOP``, ``COMMIT`` and ``CODE_HI``
writes are refused as described in `Frames`_, and ``CODE_VALID`` clears. A
commit pending at the request stays pending and is taken once the core is
released. A ``START`` after any test is therefore refused until a code has been loaded and
committed with ``SWAP`` again.

A ``START`` written within a few ``ring_clk`` cycles after a short request, before
any status copy can show it, finds ``BIST_ACTIVE`` still 0 and is not refused at
the frame. The core then drops it, since the test has cleared the configuration
and code that it would run with: ``RUNNING`` stays 0, and the status copies that
follow show ``BIST_ACTIVE`` and a cleared ``CODE_VALID``. The core drops every
``START`` that reaches it after a request until it has taken a ``COMMIT`` with
``SWAP``. So no ``START`` after a test sets ``RUNNING`` with a configuration or
code that the test has cleared, and software that finds ``RUNNING`` at 0 after
an accepted ``START`` reads the cause in ``STATUS``.

When ``mbist_en`` falls before the test has ended, the march stops and
``mbist_done`` and ``mbist_fail`` stay low. The macros are then left partly
written, and the rules above apply as after a whole test.

Test
----

``test_mode`` is 0 in functional use. With ``test_mode`` at 1 the ring
registers are clocked from ``clk``, the reset synchronizers are bypassed, and
the eight scan chains shift on ``clk`` while ``scan_en`` is 1. The scan outputs
are 0 in functional mode.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A configuration write and a commit
     - Frames are served in order. A configuration write after an accepted
       commit and before the core has taken it is refused.
   * - A code write and a commit
     - A commit while ``CODE_BUSY`` is refused. A code write while
       ``COMMIT_PENDING`` is refused.
   * - A commit and an interval start
     - Decided by the moment the commit reaches the core against the moment
       the next context is chosen, as in `Commit and code swap`_.
   * - A start or stop while another is on its way
     - The second is refused.
   * - A stop and a commit
     - Independent. A commit that reaches the core before the next context is
       chosen is used by that interval; if none follows, the commit is taken
       when the replay of the last segment ends.
   * - BIST and traffic
     - BIST wins. Traffic is stopped as by a core reset and the profile in
       progress is cut.
   * - A core reset and a handshake
     - The handshake is cleared on both sides. The request is lost and the
       ring side reports the core reset.
   * - A ring reset and a handshake
     - The handshake is cleared on both sides. The core keeps its last
       context and a commit that it has chosen. A commit accepted after the
       reset is used by the next interval that is chosen after it, as in
       `Commit and code swap`_. A commit with ``SWAP`` that the core has
       chosen keeps ``COMMIT_PENDING`` set until its interval's replay
       starts, so code writes after the reset are refused until then.
   * - Drain and a new interval
     - Independent. An interval that finds no free buffer is dropped.

Speed grade quenda_corr_f144
----------------------------

``quenda_corr_f144`` has the ports, registers and function of ``quenda_corr``
at 48 lanes, with ``clk`` at 144 MHz (six cycles a sample at 24 MS/s), and
``ID`` reads 0x51430630 as on release 1.6. What differs at the ports:

- The first beat of a profile comes at most 444 cycles after the interval's
  last sample when the samples come every sixth cycle, against 442, within the
  same limit of 460.
- ``m_axis_tvalid`` and the stream's data come from flops at the pins, and a
  beat offered keeps to the rules of `Profile stream`_. ``PROFILE_BUSY``
  stays set until the handshake of the last beat at the pins, as above.
- The samples are taken one cycle later than on ``quenda_corr``, while
  ``START`` and ``STOP`` reach the core at the same edge. A sample presented in
  the cycle that ends at the edge accepting a ``START`` is chip 0 on the grade
  and is not taken on ``quenda_corr``. A ``STOP`` that reaches the core one
  cycle after an interval's last sample was presented ends the run after that
  interval on the grade and after the next one on ``quenda_corr``. Both
  commands cross from ``ring_clk`` with a cycle of uncertainty on either block,
  and firmware that starts the samples after it has seen ``RUNNING``, as
  required above, sees no difference.

