Palila-TTD interface
====================

These notes give what is seen at the ports of ``palila_ttd`` and of its
partition ``ttd_partition``. Cycle ``n`` ends with rising edge ``n`` of ``clk``.
A transfer on a valid/ready link happens at an edge where both are high.
Number formats and word layouts are in *Palila-TTD specification*.

Top ports
---------

=========================  =====  ======  =====  ===================================================
port                       dir    width   side   function
=========================  =====  ======  =====  ===================================================
``clk``                    in     1       west   clock, 1.2 GHz, south end of the west edge
``rst_n``                  in     1       west   synchronous reset, active low
``cmd_valid``              in     1       west   command word valid
``cmd_data``               in     32      west   command word
``cmd_ready``              out    1       west   command word taken
``rsp_valid``              out    1       west   response word valid
``rsp_data``               out    32      west   response word, zero while ``rsp_valid`` is low
``rsp_ready``              in     1       west   response word taken
``strobe``                 in     1       west   beam-switch strobe, one cycle high per switch
``rdo<i>_valid``           out    1       north  readout beat valid, partition ``i`` = 0 to 7
``rdo<i>_data``            out    64      north  readout beat, zero while ``rdo<i>_valid`` is low
``rdo<i>_addr``            out    9       north  ``{bank, element, half}``, zero while not valid
``rdo<i>_bank``            out    1       north  active bank of partition ``i``
``rdo<i>_ready``           in     1       north  readout beat taken
``scan_en``                in     1       west   scan shift enable
``scan_in``                in     8       west   scan chain inputs
``scan_out``               out    8       west   scan chain outputs
=========================  =====  ======  =====  ===================================================

In ``func`` every input except ``clk`` and ``scan_*`` reaches a register near
its pin through at most a few gates. ``cmd_valid`` and ``rsp_ready`` steer the
decoder's next state in the same cycle, so that a link runs without bubbles.
Every output comes from a register through at most a gate that forces it low
during reset or while not valid.

Command packets
---------------

A packet is a header word followed by ``L`` payload words. The decoder always
takes exactly ``L`` payload words after a header, whatever the opcode, so a bad
packet never puts the link out of step.

Header:

=========  =============================================================
bits       field
=========  =============================================================
31:28      opcode
27:24      ``L``, the number of payload words that follow
23         reserved, zero
22:20      partition (calibration opcodes; ignored by the others)
19:8       reserved, zero
7:0        address: table entry, element or beam entry
=========  =============================================================

=====  ===================  ====  =================  =========  ==========================================
op     name                 L     address            response   action
=====  ===================  ====  =================  =========  ==========================================
1      ``BEAM_WRITE``       1     entry 0 to 15      0 words    payload ``{u, v}`` into the beam table
2      ``BEAM_READ``        0     entry 0 to 15      1 word     ``{u, v}``
3      ``SUBBAND_WRITE``    1     entry 0 to 15      0 words    payload into the table and all rings
4      ``SUBBAND_READ``     0     entry 0 to 15      1 word     the entry, bits 23:19 zero
5      ``CAL_WRITE``        4     element 0 to 127   0 words    calibration word, bits 31:0 first
6      ``CAL_READ``         0     element 0 to 127   4 words    calibration word, bits 31:0 first
7      ``REFRESH``          0     beam 0 to 15       0 words    computes the beam into the shadow banks
8      ``STATUS``           0     0                  1 word     status word
=====  ===================  ====  =================  =========  ==========================================

Response header:

=========  ==================================================
bits       field
=========  ==================================================
31:28      the command's opcode
27:24      number of response payload words that follow
23:16      status code
15:8       zero
7:0        the command's address field
=========  ==================================================

======  ===================  ========================================================
code    name                 when
======  ===================  ========================================================
0       ``OK``               the command was carried out
1       ``UNKNOWN_OPCODE``   opcode 0 or 9 to 15
2       ``MALFORMED``        ``L`` differs from the opcode's, or a reserved bit is set
3       ``BAD_ADDRESS``      entry over 15, element over 127, or a nonzero ``STATUS`` address
4       ``BUSY``             ``REFRESH`` while the previous refresh's streams still run
======  ===================  ========================================================

The first rule that applies, in the order of the table, gives the code. A
response with a nonzero code has no payload, and the command changes nothing. A
packet shorter than its opcode needs (``L`` too small) is malformed: its ``L``
words are taken and dropped. The decoder has no time-out. A packet whose
payload never comes holds the link until the words arrive or the block is
reset.

Status word, the payload of ``STATUS``:

=====  ===================  =====  =======  ===================================================
bits   field                reset  release  meaning
=====  ===================  =====  =======  ===================================================
0      ``armed``            0      1.0      a streamed beam waits for the strobe
1      ``streaming``        0      1.0      the partitions stream the shadow bank
2      ``active_bank``      0      1.0      the top's copy of the active bank (0 is bank A)
7:3    zero                 0      1.0
15:8   ``dropped_strobes``  0      1.0      dropped strobes since reset, saturating at 255
                                            (release 2.1 and earlier)
15:8   ``dropped_strobes``  0      2.2      dropped strobes since the last ``STATUS`` answered
                                            ``OK``, saturating at 255
19:16  ``active_entry``     0      1.1      beam entry of the codes in the active bank
20     ``active_valid``     0      1.1      set at the first switch after reset, when the active
                                            bank starts to hold a complete beam
23:21  zero                 0      1.0
27:24  ``pending_entry``    0      1.1      beam entry of the most recent ``REFRESH`` to start
31:28  zero                 0      1.0
=====  ===================  =====  =======  ===================================================

Release 1.0 reads bits 27:16 as zero. The edges at which the entry fields
change are given under *Refresh, streams and the switch*. Because reset clears
no SRAM, the active bank may still hold codes from before a reset while
``active_valid`` is low.

Only the ECO level ``palila_ttd_fast_eco2`` is release 2.2, and every other
level keeps the dropped count from reset. The edge at which the release 2.2
count restarts, and how a strobe dropped at that edge is counted, are given
in the specification, section *Change 5 (release 2.2): dropped strobes since
the last status read*.

Handshake and blocking. ``cmd_ready`` is high only while the decoder waits for
a header or a payload word. After the last word of a packet it is low until the
last word of the response has been accepted, so at most one command is in work.
``rsp_valid`` stays high with ``rsp_data`` unchanged until ``rsp_ready`` takes
the word, however long that is. Backpressure on either link stalls only the
decoder. Refreshes in progress, streams and strobes go on.

Responses. Write and read commands are answered within a few cycles of their
last word (the number is free). A ``REFRESH`` is answered when every partition
has written the last element word, and its response header arrives within
``2048 / LANES + 64`` cycles of the edge that takes the ``REFRESH`` header (576
cycles at four lanes). A ``CAL_WRITE`` is answered once its beats are on the
spine; a later ``CAL_READ`` of the same element, and a later ``REFRESH``, see
the new word, because the spine keeps the order of its beats.

Refresh, streams and the switch
-------------------------------

A ``REFRESH`` of beam entry ``b`` whose response code is ``OK`` starts at the
second edge after the one that takes its header. At that edge the sequencer
clears ``armed`` and sends ``u`` and ``v`` of entry ``b`` to all partitions,
which compute their 128 element words into their shadow banks with the subband
table as it stands. The response follows when the last words are written. The
top then sets ``streaming``. Every partition streams its shadow bank, and when
none reports ``spo_busy`` any more the top clears ``streaming`` and sets
``armed``. ``streaming`` clears and ``armed`` is set at edge ``t + 3`` (``t +
4`` in the 1.4 GHz grade), where ``t`` is the edge that takes the last beat of
the last stream.

A strobe is taken by its input register at edge ``n``. If ``armed`` is set in
cycle ``n + 1``, the strobe is forwarded. ``armed`` clears and the top's copy
of the active bank (status bit 2) toggles at edge ``n + 1``. The active bank
toggles in every partition at edge ``n + 3``, and ``rdo<i>_bank`` shows the new
bank from then on (the figure ``strobe_cycles`` counts the edges ``n`` to
``n + 3``, that is 4). Otherwise the strobe is dropped and the dropped count
goes up by one, stopping at 255.

Where requests meet:

- A strobe that finds ``armed`` clear is dropped and counted.
- Two strobes in consecutive cycles with ``armed`` set: the first switches and
  clears ``armed``, the second is dropped and counted.
- A strobe in the same cycle as a refresh start. The gate reads ``armed`` as
  it stood before the edge at which the sequencer clears it for the start, so a
  strobe gated in that cycle passes. The partitions see the switch no later
  than the start beat, and where both arrive in one cycle they apply the switch
  first. Either way the refresh writes the new shadow bank, which is the bank
  that was active before the switch.
- A strobe taken from a refresh's start edge to edge ``t + 2`` (``t + 3`` in
  the 1.4 GHz grade) finds ``armed`` clear and is dropped.
- A refresh completion and a strobe never interact, since the strobe can only
  pass after the stream, which follows the completion.
- A ``REFRESH`` whose header is taken at edge ``h`` gets ``BUSY`` if
  ``streaming`` is set in cycle ``h + 1``, and changes nothing.
  A ``REFRESH`` while ``armed`` is set is carried out and clears ``armed``. The
  tiles' copy of the shadow bank is then rewritten by the new stream.
- No switch can take effect during a stream, so a held readout beat never sees
  the bank change under it. A beat still carries its bank in ``rdo_addr``.
- A ``SUBBAND_WRITE`` updates the top's table and, by index, every ring entry,
  whatever the ring's rotation. It can't meet a refresh, because the decoder
  blocks during one. The next refresh uses the new entry.
- ``CAL_WRITE`` then ``CAL_READ`` of one element returns the new word.
- ``CAL_WRITE``, ``CAL_READ``, table commands and ``STATUS`` are carried out
  while streams run. They use no code-store port.

Beam entries (release 1.1). The status word tells software which beam entry
the array applies and which entry is being prepared, which after a dropped
strobe it could not otherwise know. The three fields change only as follows:

- A ``REFRESH`` answered with a nonzero code does not start and changes neither
  entry.
- A ``REFRESH`` of entry ``b`` writes ``b`` into ``pending_entry`` at its start
  edge, the edge at which it clears ``armed``, and never earlier. A strobe
  forwarded while the earlier beam is armed thus still records that beam's
  entry.
- A forwarded strobe taken at edge ``n`` copies ``pending_entry`` into
  ``active_entry`` and sets ``active_valid`` at edge ``n + 1``, together with
  status bit 2. Where that edge is also a refresh start edge, ``active_entry``
  takes the old ``pending_entry`` and ``pending_entry`` takes the new entry.
- A dropped strobe changes none of the three fields.

A ``STATUS`` word is formed from registers in one cycle and loaded into the
response buffer at the edge that ends it, the second edge after the one that
takes its header. A word whose header is taken at edge ``h`` therefore shows
the switch of a strobe taken at edge ``n`` in bit 0, bit 2 and bits 20:16
together if ``n <= h``, and in none of them if ``n > h``. The decoder blocks
during a refresh, so after the ``OK`` response of a ``REFRESH`` every
``STATUS`` shows that refresh's entry in bits 27:24 until the next refresh
starts or the block is reset.

Each entry is the number of a beam table slot, and the codes behind it were
computed from the tables as they were at that refresh's start edge. A later
``BEAM_WRITE`` to the slot, or any ``SUBBAND_WRITE``, changes the tables but
not the codes in either bank, so a ``BEAM_READ`` of ``active_entry`` can return
a beam that the array does not apply. Software that reuses slots must keep
track of this itself.

Readout ports
-------------

A stream is 256 beats, element 0 half 0 first, then element 0 half 1, element
1 half 0 and so on. ``rdo<i>_data`` holds bits 63:0 (half 0) or 127:64 (half 1)
of the element word, and ``rdo<i>_addr`` is ``{bank, element, half}`` with the
bank that the stream reads. A beat stays on the port, unchanged, until it is
taken. With ``rdo<i>_ready`` high from the stream's first beat to its last, the
stream's beats come in 256 consecutive cycles. ``rdo<i>_bank`` is a level outside the handshake, and the
tiles must switch to the bank it names in the cycle that it changes.

While ``rdo<i>_ready`` is low the stream waits, and so do ``armed`` and any
further ``REFRESH`` (which get ``BUSY``). A tile that never takes its beats
blocks the next beam until a reset.

Reset
-----

``rst_n`` is sampled at each edge. A low sample at edge ``n`` puts the top's
logic in reset from edge ``n + 1`` and each partition's from edge ``n + 3``
(midpoint station, then the partition's input register). The reset lasts as
many cycles as ``rst_n`` was low. The minimum is one cycle, since every
register that needs a reset is cleared by one edge of it and the beats on the
spine pass the same stations as the reset, behind it. The testbench applies it
at that length.

Reset clears the command decoder, response link, beam and subband tables (all
fields zero), ``armed``, ``streaming``, the dropped count, the spine stations,
the bank select (bank A active), the rings (entry ``i`` at position ``i``, fields
zero), the calibration assembly, the lanes, the readout buffer and the stream.
It clears no SRAM: the calibration words and both code banks keep their
contents.

Let ``n`` be the first edge that samples ``rst_n`` low and ``m`` the first that
samples it high again. During reset ``cmd_ready`` and ``rsp_valid`` are low and
``rsp_data`` is zero in cycles ``n + 1`` to ``m``, and ``rdo<i>_valid`` is low
and ``rdo<i>_data`` and ``rdo<i>_addr`` are zero in cycles ``n + 3`` to ``m +
2``, so no port offers a transfer at an edge that clears the logic behind it.
``rdo<i>_bank`` shows bank A (0) from the partition's first reset edge. A word
taken at the edge that samples ``rst_n`` low is lost with the rest of the
decoder's state. A ``CAL_WRITE`` whose last word is taken at edge ``k`` is
written if ``rst_n`` is sampled high at edges ``k`` and ``k + 1``. Otherwise it
is lost and has no response. A beat that a tile had not taken is withdrawn. The
top leaves reset at edge ``m + 1``, and ``cmd_ready`` is high from then on. A
command taken at edge ``m + 1``, the first that can take one, is carried out
normally. A strobe taken at edge ``m`` finds ``armed`` clear, so it is dropped
and counted. One taken at an edge from ``n`` to ``m - 1`` is lost.

Partition ports
---------------

=================  =====  ======  =====  =================================================
port               dir    width   side   function
=================  =====  ======  =====  =================================================
``clk``            in     1       south  clock
``rst_n``          in     1       south  synchronous reset, active low, registered at the pin
``spi_valid``      in     1       south  spine beat valid
``spi_sel``        in     1       south  this partition is addressed
``spi_op``         in     3       south  beat type
``spi_addr``       in     9       south  beat address
``spi_data``       in     32      south  beat data
``spi_strobe``     in     1       south  bank switch
``spo_valid``      out    1       south  return word valid
``spo_data``       out    32      south  return word, zero while not valid
``spo_busy``       out    1       south  refresh or stream in progress
``rdo_valid``      out    1       north  readout beat valid
``rdo_ready``      in     1       north  readout beat taken
``rdo_data``       out    64      north  readout beat
``rdo_addr``       out    9       north  ``{bank, element, half}``
``rdo_bank``       out    1       north  active bank (bank-select register)
``scan_en``        in     1       south  scan shift enable
``scan_in``        in     8       south  scan chain inputs
``scan_out``       out    8       south  scan chain outputs
=================  =====  ======  =====  =================================================

A partition acts on a beat only when ``spi_valid`` and ``spi_sel`` are both
high. The top raises every ``spi_sel`` for broadcast beats.

====  ===============  ============================  =================================
op    beat             ``spi_addr``                  ``spi_data``
====  ===============  ============================  =================================
1     ``SUBBAND``      entry in bits 3:0             subband word
2     ``CAL_BEAT``     beat in 8:7, element in 6:0   calibration bits ``32*beat + 31 : 32*beat``
3     ``CAL_READ``     element in 6:0                unused
4     ``REFRESH``      unused                        beam word ``{u, v}``
====  ===============  ============================  =================================

Calibration beats come in order 0 to 3 with no other calibration beat between
them. The word is written when beat 3 arrives. ``spi_strobe`` is separate from
the beats and may come in the same cycle as any of them. A strobe and a
``REFRESH`` beat in one cycle toggle the bank select first, and the refresh then
writes the new shadow bank.

Returns. A ``CAL_READ`` gives four ``spo_valid`` words, bits 31:0 first, in
consecutive cycles. A refresh gives one ``spo_valid`` word of zero when the last
element word is written. ``spo_busy`` rises in the cycle after the ``REFRESH``
beat is taken and falls after the stream's last beat is taken. The top never
sends a ``REFRESH`` beat while ``spo_busy`` is high, nor a ``CAL_READ`` during a
refresh, so the two kinds of return word never meet.

The partition's reset is its ``rst_n`` registered next to the pin, one cycle
later.

1.4 GHz grade
-------------

``palila_ttd_fast`` and ``ttd_partition_fast`` have the ports, pins, outline
and cycle behaviour given above, with the grade's edges where they are named,
and ``clk`` at 1.4 GHz (714.286 ps), the
5.6 GS/s converter clock divided by four. The number formats keep their
meaning in units of the converter sample, so the coarse step is 178.57 ps
and the frequency unit 341.80 kHz. A user of the ports sees these timing
differences:

- The port budgets are 6/7 of the 1.2 GHz ones, rounded up to the ps:
  322 ps for the command and response links and ``rst_n``, 356 ps for
  ``strobe`` and 253 ps for ``rdo<i>_*``, each way, from the mean clock
  arrival of the registers. Scan ports keep 3 ns in ``shift``.
- ``rdo<i>_ready`` and ``rsp_ready`` go only to registers next to their
  pins. ``rdo<i>_*`` and ``rsp_*`` come from two registers through a 2:1
  select, driven by the registered ready, and the gate that forces them low,
  and ``cmd_ready`` from registers through an OR and the reset gate. The
  readout's and the response link's handshakes are unchanged: a beat or word
  is taken at an edge where valid and ready are both high.
- A refresh's response comes two cycles later, 375 cycles after its
  accepted header at six lanes (405 allowed), and its stream starts two
  cycles later with it: the first beat comes 374 cycles after the header.
- ``armed`` is set one edge later after the last beat, at edge ``t + 4``
  (*Refresh, streams and the switch*), which ``STATUS``, the strobe gate and
  the ``BUSY`` check show.

The timing views of ``ttd_partition_fast`` are the grade's own and are not
comparable with those of ``ttd_partition``.
