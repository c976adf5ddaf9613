Landler-IRC interface
=====================

This document gives what is seen at the ports and registers of ``irc_top``.
Arithmetic and the order of work inside the block are in the Landler-IRC
specification.

Ports
-----

=================  =====  =====  ===========================================
Port               Dir    Width  Use
=================  =====  =====  ===========================================
``clk``            in     1      compute clock, 1.0625 GHz
``rst_n``          in     1      reset of the ``clk`` domain, active low
``reg_clk``        in     1      register port clock, 200 MHz, asynchronous;
                                  may stop between accesses; the streams do
                                  not need it
``reg_rst_n``      in     1      reset of the ``reg_clk`` domain, active low
``res_valid``      in     1      residual beat valid
``res_ready``      out    1      residual beat accepted
``res_data``       in     128    four residual samples
``res_last``       in     1      last beat of a group
``res_noise``      in     32     noise term of the group, unit ``2^-30``
``chn_valid``      in     1      channel beat valid
``chn_ready``      out    1      channel beat accepted
``chn_data``       in     128    four channel samples
``chn_last``       in     1      last beat of a group
``wgt_valid``      out    1      weight beat valid
``wgt_ready``      in     1      weight beat accepted
``wgt_data``       out    128    four weights
``wgt_last``       out    1      last beat of a group
``wgt_exponent``   out    8      signed exponent of the beat
``reg_req``        in     1      register request
``reg_ack``        out    1      register acknowledge
``reg_write``      in     1      1 for a write
``reg_addr``       in     6      word address
``reg_wdata``      in     32     write data
``reg_rdata``      out    32     read data
``scan_en``        in     1      scan shift enable
``scan_mode``      in     1      test mode, holds the internal resets released
``scan_in``        in     36     scan chain inputs
``scan_out``       out    36     scan chain outputs
=================  =====  =====  ===========================================

Streams
-------

A beat is taken on a rising edge of ``clk`` where valid and ready are both
high. Valid must stay high, with the beat unchanged, until it is taken. A beat
carries four complex samples: sample ``k`` has its real part in bits
``[32k+15:32k]`` and its imaginary part in ``[32k+31:32k+16]``, as 16-bit two's
complement Q1.15.

Residual stream
   A group is 96 beats, snapshot by snapshot. Beat ``8s + b`` carries ports
   ``4b`` to ``4b+3`` of snapshot ``s`` (``s`` from 0 to 11). ``res_noise`` is
   taken with the first beat of the group. ``res_last`` is expected on beat
   95; the beat count alone delimits groups, and a ``res_last`` on any other
   beat, or missing on beat 95, sets the framing bit in ``STATUS``.

Channel stream
   A group is 64 beats, column by column. Beat ``8l + b`` carries ports ``4b``
   to ``4b+3`` of layer column ``l``. ``chn_last`` is checked as for the
   residual stream. The n-th channel group belongs to the n-th residual group.

Weight stream
   A group is 64 beats in eight blocks, block 7 first. Block ``J`` holds ports
   ``4J`` to ``4J+3``, and its beat ``l`` carries column ``l`` of those ports.
   Each beat has its own ``wgt_exponent``, and a weight is
   ``wgt_data * 2^(wgt_exponent - 15)``. Groups leave in the order in which
   they were received, whole, with no beat of one group between two beats
   of another. ``wgt_last`` marks the last beat of
   the group. Beats never drop.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` with ``reg_rdata`` valid, the master drops
``reg_req``, and the block drops ``reg_ack``. The master holds its outputs
until it sees ``reg_ack`` and starts the next access only after ``reg_ack``
has fallen. ``reg_rdata`` is zero after a write. ``reg_rdata`` holds its
value while ``reg_ack`` is high.

Every register except ``PORT_STATUS`` lives in the ``clk`` domain, and the
access crosses to it as one handshake. While the ``clk`` domain is in reset,
an access completes at once (``reg_ack`` at the second ``reg_clk`` edge after
``reg_req`` rises) without crossing: a write is dropped, a read returns zero,
and both set ``PORT_STATUS.reset_error``. An access whose
handshake had already crossed when ``rst_n`` was asserted returns the value
held for it, which is never cleared by reset.

=======  ================  ======  ====================================================
Address  Name              Access  Fields
=======  ================  ======  ====================================================
0x00     ``ID``            RO      [31:16] 0x4952, [15:8] tiles (8), [7:0] MAC cells per tile (1)
0x01     ``CONTROL``       RW      [0] ``pause``: no new group is admitted while set (reset 0)
0x02     ``STATUS``        RW1C    [0] ``clamp``: a pivot was clamped, [1] ``res_framing``,
                                   [2] ``chn_framing``; sticky, write 1 to clear (reset 0)
0x03     ``GROUPS``        RO      [15:0] groups whose last weight beat was taken, wraps (reset 0)
0x04     ``CLAMPS``        RO      [15:0] groups with a clamped pivot, wraps (reset 0)
0x05     ``EXPONENTS``     RO      [3:0] ``er``, [11:8] ``eh`` and [20:16] ``cs`` of the last admitted group (reset 0)
0x06     ``SCRATCH``       RW      [31:0] no function, reset 0
0x07     ``PORT_STATUS``   RW1C    [0] ``reset_error``; lives in the ``reg_clk`` domain
=======  ================  ======  ====================================================

Bits that the table does not list read zero and ignore writes. Other
addresses read zero and ignore writes, and accesses to them cross like those
of the ``clk`` registers. A write to a read-only register is ignored. A write
and a later read of one register return the written value, since accesses
never overlap.

Resets
------

``rst_n`` and ``reg_rst_n`` may fall and rise at any time. Each is taken
through a two-flop synchronizer of its own clock on both edges, and its domain
is in reset from the second rising edge after the pin falls until the second
rising edge after it rises. The handshake outputs of a domain (``res_ready``,
``chn_ready`` and ``wgt_valid`` for ``clk``, ``reg_ack`` for ``reg_clk``) are
low while it is in reset, so no transfer completes while the logic behind it
is in reset. A beat taken in the two cycles before the domain enters reset is
discarded with the rest of its group.

=============  =================================  =============================
Reset          Minimum length                     Clears
=============  =================================  =============================
``rst_n``      32 cycles of ``clk``               every group in flight, the
                                                  weight stream and the ``clk``
                                                  registers
``reg_rst_n``  8 cycles of ``reg_clk``            ``PORT_STATUS`` and the
                                                  register handshake
=============  =================================  =============================

``scan_mode`` holds both synchronized resets released. The minimum lengths
and the ``reg_clk`` cycle counts of this section hold at the rated
frequencies of ``clk`` and ``reg_clk``. ``res_ready`` and ``chn_ready`` rise
one cycle after the domain leaves reset.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

The table gives what you see at each port while one reset or both are
asserted, and what follows once they end.

=====================  ==================================  ==================================  ======================
Port                   ``rst_n`` alone                     ``reg_rst_n`` alone                 Both
=====================  ==================================  ==================================  ======================
``res_ready``,         Low. The group being received and   No effect.                          As ``rst_n`` alone.
``chn_ready``          every group not yet sent are
                       discarded. After the reset the
                       next beat taken is the first beat
                       of a new group.
``wgt_valid``          Low. A beat on offer is withdrawn   No effect.                          As ``rst_n`` alone.
                       and the rest of its group is lost.
                       The next beat after the reset is
                       block 7 of the first group
                       admitted after it.
``reg_ack``            An access that has not crossed      Low. An access in progress is       Low, as ``reg_rst_n``
                       completes at once with zero read    abandoned. A write in it may or     alone.
                       data and sets ``reset_error``.      may not take effect. Start a new
                       ``PORT_STATUS`` works as usual.     access after the reset ends.
``reg_rdata``          Zero after an access dropped in     Zero from the second cycle of the   Zero from the second
                       reset.                              reset.                              cycle of the reset.
Registers              ``CONTROL``, ``STATUS``,            ``PORT_STATUS`` is cleared.         Every register returns
                       ``GROUPS``, ``CLAMPS``,                                                 to its reset value.
                       ``EXPONENTS`` and ``SCRATCH``
                       return to their reset values.
=====================  ==================================  ==================================  ======================

Where requests meet
~~~~~~~~~~~~~~~~~~~

A register access that meets ``rst_n`` has one of two outcomes, and which one
depends on how far its handshake has gone. If the acknowledge from the ``clk``
domain has already reached the register port's synchronizer, the access
completes normally. A read returns the value held for it, and a write has
taken effect before the reset cleared the register. Otherwise the access
completes as during reset, with zero read data and ``reset_error`` set. An
access dropped in this way never takes effect later.

The register port sees the ``clk`` domain leave reset up to three cycles of
``reg_clk`` after it has done so, and an access in that window also completes
as during reset. Start accesses to the ``clk`` registers at least four
``reg_clk`` cycles after ``rst_n`` rises. ``PORT_STATUS`` never crosses, so it
can be read and cleared at any time while ``reg_rst_n`` is high.

While ``wgt_ready`` is low the beat on ``wgt_data`` is held unchanged and no
beat is dropped. The two groups in the tiles still finish their solves, and
up to 128 finished beats wait inside the block. Once both groups in the tiles
are finished and both staging regions hold groups, ``res_ready`` and
``chn_ready`` go low until weights leave again.

``res_ready`` is low while both staging regions hold groups that have not yet
been sent to the tiles, and for at most 11 cycles while the beat's row buffer
entry waits for its bank. The channel stream takes at most one beat
every other cycle, because a channel beat is written as two words, so
``chn_ready`` is low in the cycle after a beat is taken. It is also low while
both channel buffers hold groups not yet sent. ``CONTROL.pause`` stops admission only, so
the streams go on until both regions or both buffers are full.

A status event in the same cycle as a write of 1 to its ``STATUS`` bit leaves
the bit set. ``STATUS.clamp`` is set when a block with a clamped pivot reaches
the weight output, at the latest in the cycle in which the block's first beat
is offered on ``wgt_data``. ``GROUPS`` and ``CLAMPS`` count when the last beat
of a group is taken, and ``EXPONENTS`` changes when a group is admitted. A group
is admitted once its residual and its channel group are both in, a slot is
free and ``CONTROL.pause`` is clear. A ``res_last`` or ``chn_last`` in the
wrong place sets its framing bit within two cycles of the beat being taken
and does not change how beats are grouped.
