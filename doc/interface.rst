mse interface
=============

The block has two AXI4-Stream ports: a 128-bit CSI slave on core_clk and a
128-bit spectrum master on fabric_clk. Every transfer follows AXI4-Stream rules:
a beat moves at a rising clock edge where tvalid and tready are both high, and a
master never withdraws tvalid or changes its payload while tvalid is high and
tready low. s_csi_tready depends combinationally on the offered beat's
s_csi_tlast and s_csi_tuser, because a packet end and a packet's first beat can
be held at the port, so the source must not make tvalid or the payload depend on
tready. The function behind the ports is specified in the motion engine plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - use
   * - core_clk
     - 1
     - in
     -
     - core clock, 1.1 GHz
   * - fabric_clk
     - 1
     - in
     -
     - fabric clock, 750 MHz, asynchronous to core_clk
   * - core_rst_n
     - 1
     - in
     - core_clk
     - core reset, active low, synchronized inside
   * - fabric_rst_n
     - 1
     - in
     - fabric_clk
     - fabric reset, active low, synchronized inside
   * - scan_en
     - 1
     - in
     -
     - scan shift enable; 0 in functional mode
   * - scan_in
     - 16
     - in
     -
     - scan chain inputs
   * - scan_out
     - 16
     - out
     -
     - scan chain outputs (0 until the chains are stitched)
   * - s_csi_tdata
     - 128
     - in
     - core_clk
     - one tone or one configuration beat
   * - s_csi_tvalid
     - 1
     - in
     - core_clk
     -
   * - s_csi_tlast
     - 1
     - in
     - core_clk
     - last beat of a packet
   * - s_csi_tuser
     - 1
     - in
     - core_clk
     - 1 on a configuration beat
   * - s_csi_tready
     - 1
     - out
     - core_clk
     -
   * - m_spec_tdata
     - 128
     - out
     - fabric_clk
     - four bins of a spectrum, or a status beat
   * - m_spec_tvalid
     - 1
     - out
     - fabric_clk
     -
   * - m_spec_tlast
     - 1
     - out
     - fabric_clk
     - last beat of a spectrum; always 1 on a status beat
   * - m_spec_tuser
     - 16
     - out
     - fabric_clk
     - [7:0] stream, [13:8] hop number mod 64, [14] flag, [15] status beat
   * - m_spec_tready
     - 1
     - in
     - fabric_clk
     -

CSI beat
--------

A beat with s_csi_tuser = 0 carries one tone. A CSI packet is the run of such
beats up to and including the one with tlast.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [24a+11:24a]
     - I of antenna a (a = 0 to 3), signed
   * - [24a+23:24a+12]
     - Q of antenna a, signed
   * - [99+4a:96+4a]
     - block exponent of antenna a, unsigned; the antenna's value is
       (I + jQ) x 2^exponent
   * - [123:112]
     - tone index, signed; carried for the modem, not used
   * - [127:124]
     - reserved, zero; a beat with any of them set is processed with the bits
       ignored and counted as a format error

Configuration beat
------------------

A beat with s_csi_tuser = 1 is a configuration packet of one beat and should
carry tlast. One without tlast is processed and counted as a format error. A
configuration beat that arrives inside a CSI packet ends that packet as if the
previous beat had carried tlast, and is counted as a format error.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
     - error code when illegal
   * - [7:0]
     - group size G
     - 8, 16, 32, 64
     - 1
   * - [11:8]
     - reference antenna
     - 0 to 3
     - 2
   * - [15:12]
     - background constant k
     - 1 to 15
     - 3
   * - [23:16]
     - hop H
     - 1 to 32
     - 4
   * - [31:24]
     - tag, echoed in the status beat
     - any
     -
   * - [127:32]
     - reserved
     - zero
     - 5

The fields are checked in the order of the table and the error code names the
first illegal one. A beat with an error code other than 0 changes no setting.

Status beat
-----------

The answer to each configuration beat, on m_spec with tuser[15] = 1, tlast = 1,
tuser[7:0] = 0, tuser[13:8] = hop counter mod 64 and tuser[14] = 0. The
settings are those in force after the configuration beat, and the counters
include every CSI packet accepted before it. The format error counter includes
the configuration beat's own error.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - tag
   * - [15:8]
     - G
   * - [19:16]
     - reference antenna
   * - [23:20]
     - k
   * - [31:24]
     - H
   * - [34:32]
     - error code (0 accepted)
   * - [39:35]
     - zero
   * - [47:40]
     - spectrum drop counter
   * - [63:48]
     - saturation counter
   * - [79:64]
     - packet counter
   * - [95:80]
     - hop counter
   * - [111:96]
     - tone drop counter
   * - [127:112]
     - format error counter

Spectrum packet
---------------

Each spectrum is eight beats with tlast on the eighth. Beat j carries bins 4j to
4j+3, bin 4j+i in [32i+31:32i] with I in the low and Q in the high 16 bits, both
signed. tuser[7:0] is the stream s = 64p + g, tuser[13:8] the hop number mod 64
and tuser[15] = 0, the same on all eight beats. tuser[14] is the flag, set when
an entry of the stream's window saturated. In a spectrum completed with zero
data after a core reset the zero beats carry the flag, so the sink takes the
flag from the eighth beat. A spectrum has begun once the FIFO read side, which
holds up to three beats with the one on m_spec, has taken its first beat.

Spectra of one hop leave in the order s = 64p + g with k = 3g + p ascending.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a history bank written and read in the same cycle
     - never happens; the write waits in the bank's two-word buffer while a lane
       reads that bank, and every lane skips one read when the buffer is full
   * - a lane reads an entry that is not yet written
     - the read waits until the word holding it is in the SRAM
   * - a configuration beat during an armed pass
     - a restart, or a change of H while the closing packet would start a new
       hop, cancels the pass before any of it has left; any other change leaves
       it alone
   * - a configuration beat while a status beat is pending
     - the configuration beat waits (tready low) until the status beat has left
       on m_spec. A status beat is pending from the acceptance of its
       configuration beat until it has left on m_spec, so at most one
       configuration beat is accepted while m_spec_tready is low
   * - a configuration beat inside a CSI packet
     - the CSI packet ends before it, with a format error
   * - a status beat and a spectrum on m_spec
     - the status beat goes out between two spectra, never inside one; its
       place among the spectra is free
   * - core reset while s_csi_tvalid is high
     - s_csi_tready falls after the second core_clk edge that samples
       core_rst_n low, one cycle before the logic enters reset, and no beat is
       accepted after that edge until the reset has been released through the
       synchronizer; beats accepted up to that edge belong to the traffic that
       the reset discards
   * - core reset during a CSI packet
     - the rest of that packet is accepted and discarded up to its tlast
   * - core reset during a FIFO transfer
     - the FIFO is emptied by handshake; a spectrum that the fabric side has
       begun is completed with zero data and the flag set
   * - fabric reset during a FIFO transfer
     - m_spec_tvalid falls; the FIFO is emptied by handshake; spectra reaching
       the FIFO write side meanwhile are dropped and counted, but spectra
       emptied from the FIFO and the one cut on m_spec are not counted; output
       resumes at the first beat of a spectrum; the sink discards the spectrum
       it cut
   * - fabric reset with a status beat pending
     - the status beat has not left on m_spec, so it is written into the FIFO
       again after the reset and leaves once
   * - the first cycle after a reset
     - s_csi_tready is low in the first cycle after the third stage of the core
       reset synchronizer releases and can rise in the second, so a beat offered
       in the first cycle is taken in the second. m_spec_tvalid is low in the
       first cycle after the third stage of the fabric reset synchronizer
       releases and stays low until the FIFO's clear handshake has ended
