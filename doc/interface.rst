Rincara-CBC interface
=====================

This page gives what is seen at the ports of ``cbc_top`` and ``cbc_tile``:
signals, packets, registers and responses, the outcome wherever two requests
meet on one address or resource, and what each reset does. It is written to
verify from. The arithmetic behind the registers is in the Function section of the
specification, and the few timing relations that the ports show are at
the end of this page.

Conventions
-----------

* ``CHANNELS`` is 6 and the block has ``TILES`` = 6 tiles, so 36 channels.
* A cycle is one period of ``clk`` unless ``fabric_clk`` is named.
  Every input is sampled on the rising edge and every output changes just
  after it.
* "Edge e" is the rising edge of ``clk`` at which a value is captured. A
  path through N registers from an input port to an output port shows the
  result at the output from edge e + N - 1 on, where e is the capturing edge
  of the input register.
* Numbers in the form ``0x`` are hexadecimal. Register fields are read back
  as raw bits, zero-extended to 32 bits.
* Channel ``c`` of tile ``k`` is block channel ``6 k + c``.

Ports of cbc_top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``adc_data_a``
     - in
     - 14
     - ``clk``
     - first sample of a pair, offset binary
   * - ``adc_data_b``
     - in
     - 14
     - ``clk``
     - second sample of a pair, offset binary
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the pair on ``adc_data_a`` and ``adc_data_b`` is new
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``cfg_in_data``
     - in
     - 32
     - ``fabric_clk``
     - request word
   * - ``cfg_in_valid``
     - in
     - 1
     - ``fabric_clk``
     - request word offered
   * - ``cfg_in_ready``
     - out
     - 1
     - ``fabric_clk``
     - request word taken when valid and ready are both high
   * - ``cfg_out_data``
     - out
     - 32
     - ``fabric_clk``
     - response word
   * - ``cfg_out_valid``
     - out
     - 1
     - ``fabric_clk``
     - response word offered
   * - ``cfg_out_ready``
     - in
     - 1
     - ``fabric_clk``
     - response word taken when valid and ready are both high
   * - ``dac_word``
     - out
     - 6 x 16
     - ``clk``
     - lane k on bits ``16 k + 15`` to ``16 k``, signed
   * - ``dac_channel``
     - out
     - 6 x 3
     - ``clk``
     - lane k on bits ``3 k + 2`` to ``3 k``, channel of the word
   * - ``dac_frame``
     - out
     - 1
     - ``clk``
     - every lane carries channel 0 in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 5
     -
     - chains 0 to 3 on ``clk``, chain 4 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 5
     -
     - chain outputs, 0 in functional mode

The handshakes on ``cfg_in`` and ``cfg_out`` are valid/ready: a word moves in
a cycle of ``fabric_clk`` where both are high. Once ``cfg_out_valid`` is
high it stays high, with the same ``cfg_out_data``, until the word is taken,
whatever happens in the compute domain. The block makes the same demand of
``cfg_in``, but it does not check it.

Ports of cbc_tile
-----------------

Every port is on ``clk``. ``chain_out_*`` and ``rsp_in_*`` have the same
widths as ``chain_in_*`` and ``rsp_out_*``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - compute clock
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - as at the top
   * - ``test_rst_n``
     - in
     - 1
     - north
     - tile reset while ``test_mode`` is 1
   * - ``dac_word``
     - out
     - 16
     - north
     - the tile's DAC lane
   * - ``dac_channel``
     - out
     - 3
     - north
     - channel of ``dac_word``
   * - ``chain_in_sample``
     - in
     - 16
     - west
     - front-end sample, signed
   * - ``chain_in_sample_valid``
     - in
     - 1
     - west
     - ``chain_in_sample`` is a new sample
   * - ``chain_in_window_end``
     - in
     - 1
     - west
     - the sample is the last of its window
   * - ``chain_in_load``
     - in
     - 1
     - west
     - with ``window_end``: load the shadowed settings
   * - ``chain_in_frame``
     - in
     - 1
     - west
     - the DAC slot of channel 0 starts in this cycle
   * - ``chain_in_packet``
     - in
     - 32
     - west
     - packet word
   * - ``chain_in_packet_valid``
     - in
     - 1
     - west
     - ``chain_in_packet`` is a word
   * - ``chain_in_reset_n``
     - in
     - 1
     - west
     - compute reset, travelling with the samples
   * - ``chain_in_tile_index``
     - in
     - 3
     - west
     - index of this tile
   * - ``rsp_out_data``
     - out
     - 32
     - west
     - response word
   * - ``rsp_out_kind``
     - out
     - 1
     - west
     - 1 for a record, 0 for read data
   * - ``rsp_out_index``
     - out
     - 6
     - west
     - tile in bits 5 to 3, channel in bits 2 to 0
   * - ``rsp_out_valid``
     - out
     - 1
     - west
     - the response word is new
   * - ``chain_out_*``
     - out
     - 57 in all
     - east
     - the chain register's contents, with ``tile_index`` plus 1
   * - ``rsp_in_*``
     - in
     - 40 in all
     - east
     - responses from the east neighbour
   * - ``scan_in``
     - in
     - 4
     - west
     - four chains on ``clk``
   * - ``scan_out``
     - out
     - 4
     - east
     - chain outputs, 0 in functional mode

Each tile registers every ``chain_in_*`` signal once and drives
``chain_out_*`` from that register, so tile k sees every sample, marker,
packet word and reset exactly k cycles after tile 0. The response chain is
the same in the other direction: each tile registers ``rsp_in_*`` once and
passes the word west in the next cycle. The top ties tile 5's ``rsp_in_*``
to zero and leaves its ``chain_out_*`` open.

Requests
--------

A request is one or two 32-bit words on ``cfg_in``. The first word is the
header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31 to 30
     - ``op``
     - 0 write, 1 read, 2 capture readback, 3 commit
   * - 29 to 26
     - ``target``
     - 0 to 5 a tile, 8 the top, 15 every tile (writes only), others absent
   * - 25 to 16
     - ``length``
     - readback only: number of words minus 1; 0 elsewhere
   * - 15 to 0
     - ``address``
     - register address, or the first buffer word of a readback

A write is the header followed by one data word. A read, a readback and a
commit are the header alone, and a commit ignores every field but ``op``.

Requests are carried out strictly in order. A read or a readback is the one
outstanding request: the requests behind it wait in the bridge until its
last response word has been put into the response queue. Writes and commits
are not answered.

A write to an absent target, to an absent register or to a read-only
register is dropped without a response. A write to target 15 reaches all six
tiles.

Responses
---------

A read is answered by two words on ``cfg_out``, a header and a data word. A
readback is answered by a header and ``length + 1`` data words, or by a
header alone when it is refused.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31 to 30
     - ``op``
     - copied from the request (1 or 2)
   * - 29 to 26
     - ``target``
     - copied from the request
   * - 25
     - ``error``
     - the request could not be served
   * - 24 to 16
     - zero
     -
   * - 15 to 0
     - ``address``
     - copied from the request

An errored read has the data word ``0xFFFFFFFF``, the error word, which no
tile register can hold. The bridge sets the error bit itself for the top's
registers, so a ``WINDOW_COUNT`` that has wrapped to ``0xFFFFFFFF`` still
reads without error. These reads are errored:

* a read of an absent target (6, 7 and 9 to 14) or a broadcast read (15),
  answered by the bridge;
* a read of an absent top register, answered by the bridge;
* a read of an absent tile register, including a channel field of 6, answered
  by the tile with the error word.

An errored readback has no data words. The target field of a readback is
not decoded and is copied into the answer. A readback is refused while a capture
is active (``CAPTURE.active`` = 1), or when ``address + length + 1`` exceeds
1,024.

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0
     - ``ID``
     - read
     - ``0xCBC00606``
     - tiles in bits 15 to 8, channels a tile in bits 7 to 0
   * - 0x1
     - ``WINDOW_LOG2``
     - read/write, shadowed
     - 10
     - 5 bits: the window is 2^N samples; a write outside 10 to 16 is clamped
   * - 0x2
     - ``DC_CONTROL``
     - read/write
     - 0
     - bit 4 enable, bits 3 to 0 the DC shift K
   * - 0x3
     - ``CAPTURE``
     - read/write
     - 0
     - write bit 0 = 1 arms a capture; read bit 0 ``active``, bit 1 ``done``
   * - 0x4
     - ``STATUS``
     - read
     - 0
     - bit 0 commit pending, bit 1 ADC pair lost (sticky until reset)
   * - 0x5
     - ``WINDOW_COUNT``
     - read
     - 0
     - windows completed since the compute reset, 32 bits, wrapping
   * - 0x6
     - ``LOAD_WINDOW``
     - read
     - 0
     - index of the first window that used the last commit's settings
   * - 0x7
     - ``DAC_SAFE``
     - read/write, release 1.1 on
     - 0
     - bits 15 to 0 the safe word (signed), bit 16 ``hold``; other bits
       read 0

A read of a shadowed register returns the written value, which may not be in
use yet. ``WINDOW_COUNT`` and ``LOAD_WINDOW`` are 32 bits wide. Writing
``CAPTURE`` with bit 0 clear does nothing.

Release 1.0 has no ``DAC_SAFE``: there address 0x7 is absent, so a read
of it is errored and a write is dropped. From release 1.1 on the first
absent top address is 0x8.

Tile registers (targets 0 to 5, and 15 for writes)
--------------------------------------------------

A write keeps only the bits of each field, and a clamp then applies to
that value (64 written to ``ERROR_SHIFT`` gives 0, 63 gives 40).

The tile address has the channel in bits 6 to 4 (7 for the shared registers)
and the register in bits 3 to 0. Bits 15 to 7 must be zero, or the register
is absent.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``c``\ 0
     - ``NCO_INCREMENT``
     - read/write, shadowed
     - 0
     - 24 bits, phase step a sample in 2^-24 cycles
   * - ``c``\ 1
     - ``NCO_OFFSET``
     - read/write, shadowed
     - 0
     - 24 bits, demodulation phase offset in 2^-24 cycles
   * - ``c``\ 2
     - ``GAIN``
     - read/write
     - 0
     - 12 bits, signed
   * - ``c``\ 3
     - ``AMPLITUDE``
     - read/write
     - 0
     - 10 bits, dither amplitude target, unsigned
   * - ``c``\ 4
     - ``START_WINDOW``
     - read/write
     - 0
     - 6 bits, windows after run before the channel starts
   * - ``c``\ 5
     - ``COMMAND``
     - read/write
     - 0
     - 16 bits, signed, 1/4096 cycle
   * - ``c``\ 6
     - ``ERROR``
     - read
     - 0
     - 18 bits, signed, the last scaled error
   * - 0x70
     - ``ERROR_SHIFT``
     - read/write, shadowed
     - 0
     - 6 bits, 0 to 40; a write above 40 is clamped to 40
   * - 0x71
     - ``RANGE``
     - read/write
     - 32767
     - 15 bits, the modulator range H; a write below 2048 is clamped to 2048
   * - 0x72
     - ``RAMP_STEP``
     - read/write
     - 0
     - 10 bits, amplitude step a frame; 0 sets the amplitude at once
   * - 0x73
     - ``CONTROL``
     - read/write, shadowed
     - 0
     - bit 0 ``run``
   * - 0x74
     - ``TILE_INDEX``
     - read
     - k
     - 3 bits, the tile's index from the chain

Shadowed registers and the commit
---------------------------------

A write to a shadowed register changes only its written value. A commit
request sets ``STATUS.commit_pending``. The next window end that the front
end marks while the flag is set carries the load flag on the chain, and the
top and every tile then copy all shadowed values into use together, at that
marker. The flag is cleared and ``LOAD_WINDOW`` is set to the index of the
window that follows the marker. A commit that reaches the front end in the
cycle of a window end waits for the next one.

Settings loaded at the end of window w apply from window w + 1 on. The sum
dumped by that same marker belongs to window w, so it is scaled with the
``ERROR_SHIFT`` that was in use during window w, and its last sample is
demodulated with window w's increment and offset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to ``COMMAND`` in the cycle in which the phase loop updates
       the same channel
     - the written value is kept and the update is lost; an update in a
       later cycle starts from the written value
   * - a read of ``COMMAND`` or ``ERROR`` that the tile takes in the cycle
       in which the phase loop updates the same channel
     - the read returns the value from before the update
   * - a read while records travel the response chain
     - records and read data share the chain with a kind bit, so neither is
       lost or misfiled; the read answer may come before, between or after
       any window's records
   * - two reads
     - the second waits in the bridge until the first is answered
   * - arming a capture while a readback runs
     - the arm is ignored, and ``CAPTURE`` is unchanged
   * - a readback while a capture is active
     - refused with an errored header
   * - arming while a capture is active
     - the capture restarts at the next window end
   * - a write to a shadowed register between a commit and its load
     - the load takes the value written last before the marker reaches the
       register's level
   * - a write of ``DAC_SAFE`` and a frame's decision edge (u - 2) in the
       same cycle (release 1.1)
     - the register is written at that edge, so the frame follows the
       written value
   * - two writes of ``DAC_SAFE`` within one frame (release 1.1)
     - the next frame follows the value that stands after its decision
       edge; a value overwritten before that edge never reaches the bus
   * - a read of ``DAC_SAFE`` behind a write of it (release 1.1)
     - the read returns the written value
   * - a commit while another is pending
     - the two are served by one load, unless the second reaches the front
       end in the cycle of the window end that serves the first; it then
       loads at the next window end

Capture buffer
--------------

The buffer holds 1,024 32-bit words. Words 0 to 511 hold 1,024 front-end
samples, two a word, the earlier in bits 15 to 0. Words 512 to 1015 hold 14
windows of 36 records, record (j, k, c) of window j, tile k and channel c at
word 512 + 36 j + 6 k + c. Words 1016 to 1023 are not written.

Writing ``CAPTURE`` bit 0 arms a capture and clears ``done``. From the next
window end that the front end marks, the capture stores the 1,024 samples
that follow that marker and the records of the 14 windows that follow it.
``active`` is 1 from the arm until all of these are stored, and ``done`` is
then set. The samples are those that the front end sends to tile 0.

A record is 32 bits: the error in bits 31 to 16 (the scaled error saturated
to 16 bits) and the command after the window's update in bits 15 to 0.

DAC safe word (release 1.1)
---------------------------

``DAC_SAFE`` lets the laser's interlock park every DAC output at a
programmed word while the block keeps running. While hold is in effect in
functional mode, every lane's ``dac_word`` carries the held word.
``dac_channel`` and ``dac_frame`` run on unchanged, and the phase loops go
on integrating, so the commands are current when hold ends.

A frame is the six cycles that start with a cycle in which ``dac_frame`` is
high. Hold starts and ends only at a frame's first cycle, so every frame on
the bus is wholly held or wholly live, and all its held words are equal.
Whether a frame is held, and its word, are taken from ``DAC_SAFE`` as it
stands after edge u - 2, where u is the edge from which the frame's first
words are shown. Bit 16 decides hold and bits 15 to 0 give the word. A write
that lands on edge w therefore first shows in the frame whose u is the
first frame start at w + 2 or later, that is 2 to 7 cycles after w. A new
safe word written during hold, and the clearing of bit 16, follow the same
rule.

The bound from ``cfg_in`` follows from the bridge (Rincara-CBC
specification, Packet bridge). ``cfg_in`` writes the request queue at the
rising edge of ``fabric_clk`` at which it takes the write's data word, with
no register in between. The queue's write pointer reaches the compute side
through three synchronizer stages, so the compute side sees the word after
the third rising edge of ``clk`` that follows, or the fourth when the first
stage misses it. The write is decoded in that cycle and lands on the next
edge. With no request ahead of the write in the bridge and the bridge not
waiting after a flush (below), w is therefore the fourth or fifth edge of
``clk`` after the data word is taken, and the first held frame starts at
most 7 edges later, at most 11 cycles of ``clk`` after the data word, or 12
when the synchronizer takes its extra cycle. The same holds for a write
that ends hold or changes the word.

A request ahead of the write adds the time that the bridge takes to serve
it, because one request is served at a time, in order (Requests):

* a write adds at most 3 cycles of ``clk``, and a commit 1;
* a read of a top register adds 3 cycles once the response queue has two
  free places, and a read of a tile register adds the time until the tile's
  answer returns, up to about 60 cycles while a window's records travel the
  response chain;
* a readback of n words adds the time until its last word is in the
  response queue. The queue holds eight words and drains one word a
  ``fabric_clk`` cycle while ``cfg_out_ready`` is high, and each side sees
  the other's pointer about three cycles late, so this is about n - 3
  fabric cycles, plus every fabric cycle in which ``cfg_out_ready`` is low.

A read of ``DAC_SAFE`` sent after the write returns the written value,
since requests stay in order, and its answer leaves the bridge only after
the register has been written. It may come back before the first held
frame starts.

After a reset the bridge waits 63 cycles of ``clk`` from the end of its
flush before it serves a request (Rincara-CBC specification, Packet
bridge). A flush lasts while either reset, as the compute side sees it, is
asserted. After a compute reset it ends at edge r + 3, where r is the first
rising edge of ``clk`` after ``rst_n`` rises. After a fabric reset alone the
fabric side leaves reset at the second rising edge of ``fabric_clk`` after
``fabric_rst_n`` rises, and the flush ends at the second rising edge of
``clk`` after that, or one edge later when the synchronizer misses. A
``DAC_SAFE`` write that is the first request after a reset therefore shows
at most 63 + 11 cycles (or 12) after the later of its data word and the
flush's end. A write in flight when a reset comes is lost
or carried out as any request (Resets): with a compute reset it is lost,
and with a fabric reset a write whose data word was taken within about
three fabric cycles before ``fabric_rst_n`` fell may be either, while an
earlier one is carried out. A read of ``DAC_SAFE`` after the reset shows
which.

A compute reset clears ``DAC_SAFE``. The clear is synchronized to ``clk`` on
the reset's assertion as well as its release, so that every input of the
held state changes on a clock edge. It takes effect on edge a + 1, where a
is the first rising edge of ``clk`` after ``rst_n`` falls, and no request
can reach the register in between. If hold was in effect, the lanes keep
the held word into the reset until the first frame that starts at edge
a + 11 or later, and carry the word that the reset gives (0, see Timing
seen at the ports) from that frame on. With the reset at its minimum length
that frame starts while the reset is still asserted. Once the reset's
words have filled the gather, from edge a + 10 until the reset ends, every
lane shows channel 0 and ``dac_frame`` is high in every cycle, so each such
cycle starts a frame of its own. The live words
computed before the reset, which the gather still holds for 9 cycles after
it, never reach the bus. A write of ``DAC_SAFE`` that lands on edge a or
earlier still decides the frames that start up to edge a + 10. If hold was
not in effect, the bus behaves as in release 1.0. A fabric reset alone
leaves ``DAC_SAFE`` and the held state as they are.

The hold register and the held word have no reset, because a reset must
not end a park early. After power-up, and after a scan shift, they are
unknown until their first load, so the bus may carry any word from then
until the first frame that starts at edge a + 11 or later in the first
compute reset. From then on it is defined.

In test mode the DAC ports carry scan data as in release 1.0. ``DAC_SAFE``
and the held state are scan flip-flops, so a shift does not keep them, and
a compute reset is needed before functional mode is used again.

Resets
------

Either reset is asserted asynchronously and released through a synchronizer
in its own domain. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 of ``fabric_clk``
     - Resets the compute domain: registers, windows, NCOs, commands and
       the capture. Tile k leaves reset one cycle after tile k - 1. ADC
       pairs are ignored until the front end leaves reset. Both bridge
       queues are emptied, the outstanding read or readback is dropped
       without an answer, and ``cfg_in_ready`` is low from at most 3
       fabric cycles after ``rst_n`` falls until at most 4 fabric cycles
       after it rises. A word already offered on ``cfg_out`` stays.
       From release 1.1 on it also clears ``DAC_SAFE``, and a hold in
       effect ends as DAC safe word gives.
   * - ``fabric_rst_n``
     - 4 cycles of ``fabric_clk`` and 8 of ``clk``
     - Resets the fabric side of the bridge: ``cfg_in_ready`` and
       ``cfg_out_valid`` fall at once and stay low until the reset ends.
       Both bridge queues are emptied, and in the compute domain the
       outstanding read or readback is aborted. A response that arrives
       after the abort is dropped. Compute registers, windows and the
       loop are not touched.

With both resets asserted, each domain does all that its own reset and the
other's ask. A request taken in the fabric cycles before the fabric side sees
a compute reset is emptied with the queue and is not carried out. After
either reset ends, the first request taken by ``cfg_in`` is served normally.

Timing seen at the ports
------------------------

The ADC pair sampled at edge e carries sample n on ``adc_data_a`` and sample
n + 1 on ``adc_data_b``. Sample n counts as arriving at edge e and sample
n + 1 at edge e + 1. A pair sampled at edge e + 1 is lost and sets
``STATUS`` bit 1, because the block takes one sample a cycle. Samples are
numbered from 0, the first pair after the compute reset.

On the DAC bus, every lane shows the same channel in every cycle, the
channels follow each other 0 to 5, and ``dac_frame`` is high with channel 0.
The word for channel c of lane k that the DAC bus shows from edge u on uses
the dither phase of sample m, where sample m arrived at edge u - 19. The
command in it may be the one before or after an update that is under way at
that time. A new command reaches the DAC bus at most 41 cycles after the last
sample of its window arrived.

After the compute reset, every lane shows the word 0 and the channels cycle.
