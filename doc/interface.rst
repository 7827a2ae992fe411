.. ===========================================================================
.. interface.rst
.. pescara_fhr ports, registers and host windows
.. ===========================================================================

====================================
pescara_fhr interface specification
====================================

1. Ports
========

The ports of pescara_fhr are listed below by side. Every APB output comes
from a flip-flop, and every APB input goes straight into one.

========================  ====  ======  ========  =============================================
Port                      Dir   Width   Clock     Function
========================  ====  ======  ========  =============================================
clk_adc                   in    1                 converter clock, 32 MHz
rst_adc_n                 in    1       async     converter domain reset
adc_i                     in    12      clk_adc   in-phase sample, two's complement
adc_q                     in    12      clk_adc   quadrature sample, two's complement
adc_valid                 in    1       clk_adc   sample strobe, one cycle in 16
m_axis_tdata              out   32      clk_core  stream data
m_axis_tkeep              out   4       clk_core  byte enables
m_axis_tlast              out   1       clk_core  last beat of a packet
m_axis_tvalid             out   1       clk_core  beat valid
m_axis_tready             in    1       clk_core  beat accepted
pclk                      in    1                 APB clock, 40 MHz
presetn                   in    1       async     APB reset
s_apb_paddr               in    16      pclk      byte address
s_apb_psel                in    1       pclk      select
s_apb_penable             in    1       pclk      access phase
s_apb_pwrite              in    1       pclk      write
s_apb_pwdata              in    32      pclk      write data
s_apb_pstrb               in    4       pclk      write byte strobes
s_apb_prdata              out   32      pclk      read data
s_apb_pready              out   1       pclk      transfer complete
s_apb_pslverr             out   1       pclk      transfer error
clk_core                  in    1                 core clock, 120 MHz
rst_core_n                in    1       async     core domain reset
scan_in                   in    8       clk_scan  scan chain inputs
scan_out                  out   8       clk_scan  scan chain outputs, 0 unless test_mode
scan_en                   in    1       clk_scan  scan shift enable
test_mode                 in    1       static    selects clk_scan and bypasses synchronizers
clk_scan                  in    1                 scan clock, 25 MHz
========================  ====  ======  ========  =============================================

In functional operation test_mode and scan_en are 0.

2. Converter input
==================

A sample is taken at every rising clk_adc edge with adc_valid high. The
converter asserts adc_valid on one cycle in 16, which gives 2.0 MS/s. A
sample that finds the 16-word FIFO full is dropped and sets STATUS.OVERFLOW.
Samples are ignored while rst_adc_n or rst_core_n is in effect, from the
edge at which it takes effect (specification, section 8.2), and a sample in
the first three clk_adc cycles after rst_adc_n rises is ignored. While
STATUS.STOPPED is 1 samples are discarded, and OVERFLOW is not set.

3. Stream output
================

The stream carries one packet a decoded transmission, as the specification
describes in section 6. m_axis_tdata, m_axis_tkeep and m_axis_tlast hold
their values while m_axis_tvalid is high and m_axis_tready low. m_axis_tvalid
is low while the core is in reset, from the fourth clk_core edge after
rst_core_n falls (specification, section 8.2), and beats can pass until
then. Any pattern of m_axis_tready is allowed;
a stalled stream stops the decoder, then the combiner, and the matcher keeps
its entries QUEUED.

4. APB slave
============

4.1 Transfers
-------------

The slave follows APB4 with wait states. The request crosses to the core
and the answer returns, so every transfer has wait states. The core answers
in the core cycles listed below, counted from the first core cycle in which
it sees the request. A window read takes one of them to gather the word from
the macro's column before the answer register. The pclk cycles, from the
setup phase to the cycle in which PREADY is high, hold for every phase
between pclk at 40 MHz and clk_core at 120 MHz. A synchronizer that resolves
late can add one pclk cycle, and a transfer whose setup phase follows the
previous PREADY at once can wait one more cycle for the previous
acknowledge to fall.

=========================================  ===========  ===========
Transfer                                   Core cycles  pclk cycles
=========================================  ===========  ===========
register access, or refused by the core    1            7
window write                               3            8
window read                                6            9
table read or write                        5            9
=========================================  ===========  ===========

PSLVERR is returned, with no effect and read data 0, for

- an address outside the map below,
- an SRAM window or table access while STATUS.STOPPED is 0,
- a write to FRAME while STATUS.STOPPED is 0,
- a table access to an entry at or above MATCHER_ENTRIES,
- any transfer while the core is in reset, and until the core's release
  reaches pclk, at most six pclk cycles after rst_core_n rises.

s_apb_pstrb selects the bytes written, in registers and windows alike,
and a write with no strobe set changes nothing. Reads ignore it.
s_apb_paddr[1:0] are ignored. A write to a read-only register completes
normally and has no effect.

4.2 Resets
----------

A transfer that is in progress when rst_core_n falls ends either normally or
with PSLVERR, and a window write in it either takes effect or does not. A
transfer whose access phase starts in the first pclk cycle after rst_core_n
rises ends with PSLVERR. The core never performs a request that was
answered with PSLVERR, since after its reset it waits for the request to be
seen low before it takes a new one.

From the second pclk edge after presetn falls until the slave leaves reset,
s_apb_pready and s_apb_pslverr are low. A transfer started in the first pclk
cycle after presetn rises waits until the slave has left reset and then
completes normally. presetn also clears the core half of the handshake, at
the second clk_core edge after it takes effect in the slave, so an access
that the core had not yet started is dropped, and one that it had started
completes in the core without an answer. A request that the core takes
before the clear reaches it is performed as the host issued it.

5. Register map
===============

The address space is split by s_apb_paddr[15:12] as listed below.

========  ===============  ==============================================
Region    Contents         Address of word a, half h
========  ===============  ==============================================
0x0       registers        0x0000 + offset
0x1       matcher table    0x1000 + 16e + 4w (entry e, word w)
0x2       u_trace          0x2000 + 8a + 4h, a < 64
0x3       u_fftbuf         0x3000 + 4a, a < 512
0x4       u_dl0            0x4000 + 8a + 4h
0x5       u_dl1            0x5000 + 8a + 4h
0x6       u_dl2            0x6000 + 8a + 4h
0x7       u_coef           0x7000 + 8a + 4h
0x8       u_hist0          0x8000 + 8a + 4h
0x9       u_hist1          0x9000 + 8a + 4h
0xA       u_soft0          0xA000 + 8a + 4h
0xB       u_soft1          0xB000 + 8a + 4h
========  ===============  ==============================================

Half 0 of a 64-bit word is bits 31:0 and half 1 bits 63:32. A window write
changes only the bytes of its half that s_apb_pstrb selects, through the
macro's bit mask. Regions 0xC to 0xF, u_trace words from 64 and u_fftbuf
words from 512 are outside the map.

The registers are listed below. Addresses not listed are outside the map.
Reset values apply after rst_core_n; presetn does not change them.

======  ==============  ====  ===========  =========================================
Offset  Name            Type  Reset        Fields
======  ==============  ====  ===========  =========================================
0x00    ID              RO    0x46485201   block identifier and version
0x04    CTRL            RW    0x00000000   0 RUN, 1 WARM
0x08    STATUS          RO    0x00000001   0 STOPPED, 1 PAUSED, 2 REFILL,
                        W1C                3 OVERFLOW (write 1 to clear)
0x0C    SYNC            RW    0xD3912DD4   15:0 SYNC_H, 31:16 SYNC_P
0x10    THRESH          RW    0x0014000F   4:0 SYNC_THR, 31:16 MAG_THR
0x14    MATCH           RW    0x00000042   3:0 TIME_TOL, 7:4 MISS_LIMIT
0x18    FRAME           RW    0x00000000   15:0 frame number
0x1C    LATENCY         RO    0x00000000   15:0 last frame, 31:16 largest;
                        W                  a write with any strobe set
                                           clears the largest
0x20    DETECT_COUNT    RO    0x00000000   15:0 reports accepted, 31:16 refused
0x24    TABLE_USE       RO    see fields   5:0 entries not FREE,
                                           13:8 MATCHER_ENTRIES
0x28    PACKET_COUNT    RO    0x00000000   15:0 packets sent
======  ==============  ====  ===========  =========================================

CTRL.RUN starts and stops the receiver (specification, section 7.2).
CTRL.WARM is read at the start and skips the eight withheld frames.
STATUS.STOPPED is 1 from reset until RUN is set, and again once a stop has
completed. STATUS.PAUSED is 1 while RUN is set and the stream is paused.
STATUS.REFILL is 1 during withheld frames. A stop ends the withheld frames
and clears REFILL. FRAME reads the current frame
number. LATENCY counts clk_core cycles. The counters wrap.

Changes to SYNC, THRESH and MATCH take effect at the next bin or report,
and the order against the running schedule is free.

6. Matcher table
================

Each entry is four words. The layout is listed below; word 3 reads 0 and
ignores writes. A write sets the fields of its bytes as written, with no
check, so the host can build any table state while stopped.

======  ======================================================
Word    Fields
======  ======================================================
0       2:0 state, 3 taken, 7:4 index, 11:8 misses, 24:16 chan
1       15:0 expect, 24:16 opener
2       15:0 accepted, 31:16 done
3       0
======  ======================================================

7. Shared resources
===================

Requests that can meet on one resource, and their outcome, are listed
below.

==============================  ===========================================
Resource and requests           Outcome
==============================  ===========================================
SRAM port, unit and host        Cannot meet: host windows are open only
                                while STOPPED, when no unit accesses an
                                SRAM.
u_dl0 to u_dl2, sample writer   The sweep goes first and the sample waits
and sweep                       in the FIFO.
u_soft0 and u_soft1, detector   The detector goes first. They never touch
write and combiner read         the same slot, since a slot is read only
                                after its capture has ended.
Matcher, report and tick        Cannot meet: a tick inside a detection
                                pass is held until the pass ends.
Matcher, report and done        Both apply in the cycle, to one entry too.
Matcher, host and schedule      Cannot meet: table access only while
                                STOPPED, when the frame timer holds.
Register write and schedule     Order free; the new value applies from the
                                next bin, report or frame.
APB and each reset              See 4.2 and 2.
==============================  ===========================================
