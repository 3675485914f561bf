Tourmaline-BFE interface
========================

Top-level ports
---------------

=====================  =====  =========  =======  ===========================================
port                   width  direction  edge     clock and use
=====================  =====  =========  =======  ===========================================
``core_clk``           1      in         north    1.125 GHz core clock
``scan_clk``           1      in         west     100 MHz scan clock
``core_rst_n``         1      in         west     core reset, asynchronous, active low
``axi_rst_n``          1      in         west     AXI reset, asynchronous, active low
``test_mode``          1      in         west     high in scan shift, low in function
``scan_en``            1      in         west     scan shift enable
``scan_in``            36     in         west     chains 4L..4L+3 in lane L, 32..35 in the top
``scan_out``           36     out        west     as ``scan_in``
``symbol_strobe``      1      in         west     ``core_clk``, arms the release unit
``axi_phase``          1      out        west     ``core_clk``, high in the cycle ending on an
                                                  ``axi_clk`` rising edge
``s_axil_*``                  in/out     west     AXI4-Lite slave on ``axi_clk``
``rx_clkN``            1      in         south    lane N clock, 195.3125 MHz
``rx_rst_nN``          1      in         south    lane N reset, asynchronous, active low
``rx_dataN``           66     in         south    lane N word on ``rx_clkN``
``beam_tdata``         64     out        north    I in 31:0, Q in 63:32, ``core_clk``
``beam_tuser``         24     out        north    tone, beam, occasion and kind
``beam_tvalid``        1      out        north    one beam word
``beam_tlast``         1      out        north    beam 7 of the last tone of an occasion
=====================  =====  =========  =======  ===========================================

The AXI4-Lite slave has 14-bit byte addresses, 32-bit data and byte strobes, and
no protection signals. It accepts one write and one read at a time. The write
address and data may arrive in either order. A read and a write accepted in the
same ``axi_clk`` cycle are ordered read first, so the read returns the value
from before the write. No READY output is high while the core reset or the AXI
reset is asserted, and no VALID output is high while the AXI reset is
asserted. The core reset takes effect at the first ``axi_clk`` edge after
its synchronizer, so READY can stay high for one core cycle after that, and a
transaction accepted then still receives its response.

``axi_phase`` follows ``axi_clk`` through a core reset. While the AXI reset is
asserted ``axi_clk`` runs at the core rate and ``axi_phase`` is high in every
cycle.

The fabric launches and samples AXI signals on the ``core_clk`` edges that end
a cycle in which ``axi_phase`` is high.

Registers
---------

Unused bits read as zero. Access to an address not listed returns SLVERR with
read data zero.

=========  ==============  ======  ===============================================
address    name            access  fields
=========  ==============  ======  ===============================================
0x0000     ID              RO      32'h4246_4531
0x0004     CONTROL         RW      bit 0 COMMIT: write 1 to request a commit;
                                   reads 1 while the commit is pending
0x0008     LANE_ENABLE     RW      bits 7:0, one per lane, reset 8'hFF
0x000C     STATUS          RO      7:0 lane up, 15:8 release set, 16 PRACH
                                   occasion running, 17 commit pending,
                                   18 symbol in progress, 19 flush in progress
0x0010     LANE_ERRORS     W1C     7:0 overflow, 15:8 underflow, 23:16 loss of
                                   lock, one bit per lane, sticky
0x0014     BLOCK_ERRORS    W1C     0 STROBE_ERROR, 1 COMMIT_ERROR,
                                   2 FLUSH_SEEN, 3 SHADOW_WRITE_ERROR, sticky
0x0018     PRACH_STATUS    RO      7:0 running or last occasion number,
                                   11:8 repetitions done, 12 running
0x0100+8e  MAP_ENTRY_e_0   RW      shadow entry e (0..7): 11:0 FIRST_TONE,
                                   23:12 TONE_COUNT, 24 KIND (1 PRACH),
                                   31 VALID
0x0104+8e  MAP_ENTRY_e_1   RW      shadow entry e: 3:0 WEIGHT_SET, 11:4
                                   OCCASION, 15:12 REPETITIONS
0x2000+    WEIGHTS         WO      lane L at 0x2000 + 0x400 L; word a = set x 8
                                   + cycle at + 8a, bits 31:0 at + 0 and
                                   63:32 at + 4
=========  ==============  ======  ===============================================

Registers are reset by the domain that holds them. CONTROL's pending flag,
LANE_ENABLE, STATUS, both error registers and PRACH_STATUS are in the
``core_clk`` domain and reset by the core reset. The shadow map is in the
``axi_clk`` domain and reset by the AXI reset, which clears every VALID bit.

A weight write stores each byte whose strobe is set. Each byte is one 8-bit
two's complement weight, and a byte of 8'h80 is stored as 8'h81 (-127). A read
of the weight window returns SLVERR. Software writes only weight sets that no
active map entry uses. If a weight word is written in the cycle in which the
core reads it, the read returns the old word.

Where requests meet, the outcome is as follows; where the order is free, the
block's users must not rely on either result.

* A read accepted after a write's handshake but before its response may
  return the old or the new value; after the response it returns the new
  one.
* A read of a ``core_clk`` register that meets a core reset returns the old
  value or the reset value.
* The weight SRAMs have no reset, so weights survive every reset. The active
  map is empty after a core reset, and software commits the map again.
* An overflow in any enabled lane starts a flush, whether or not the lane is
  in the release set yet.

A commit request while another is pending has no further effect. A commit
applies at the first symbol start that comes at least one core cycle after the
write handshake, and a symbol starts at least two core cycles after its
strobe, so a commit written by the edge at which the strobe is sampled applies
to that strobe's symbol.
