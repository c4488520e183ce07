reach-lzo interface
===================

The device has three external interfaces. Pages arrive from the host on a
ten-lane LVDS receive link in bank 7, completions go back on a ten-lane LVDS
transmit link in banks 2 and 3, and the host reads and writes registers over an
SPI port in bank 1. A 25 MHz oscillator, a board reset and an interrupt line
complete the pin list. Frame formats, completion statuses and the engine rules
are defined in the specification and are only referred to here.

Ports and pins
--------------

Every port of ``reach_lzo_top`` is listed with its pin, bank, pair, I/O
standard and VCCIO in the reach-lzo pin and bank plan. Banks 2, 3 and 7 run at
a VCCIO of 2.5 V and banks 0 and 1 at 3.3 V. The receive pairs have the 100 ohm
on-chip termination enabled, so the board needs no termination at the device,
and the host's receiver terminates the transmit pairs. Pull-ups on
``spi_cs_n`` and ``rst_n`` keep the port deselected and the device out of
reset when the host does not drive them.

No user pin is driven before configuration has finished, so the board holds
``irq_n`` high with a pull-up. The device configures from an SPI flash on the
dedicated bank 8 configuration pins, which carry no design port. The flash
holds a golden image and the primary image in the ECP5 dual-boot arrangement,
so a primary image that fails to load is replaced by the golden image. Both
images use this pinout, which is frozen at release 1.0.

Configuration flash
^^^^^^^^^^^^^^^^^^^

The board carries a 128 Mbit (16 MiB) SPI flash on the bank 8 configuration
pins. ``make flash-image`` packs the routed configuration of ``make pnr`` and
assembles the flash image ``build/flash/flash.bin`` with Trellis's ``ecpmulti``.
The same routed configuration serves as the golden image unless you name
another one with ``GOLDEN_CONFIG``. Each image starts with 256 bytes of 0xFF,
as the Lattice tools write it.

.. list-table:: Flash layout
   :header-rows: 1

   * - Address
     - Contents
     - Boot address in the image
   * - 0x000000
     - primary image, loaded at power-up
     - 0x400000
   * - 0x400000
     - golden image
     - 0x800000
   * - 0x800000
     - second copy of the primary image
     - 0x000000
   * - 0xFFFF00
     - jump command that reads from 0x400000
     -

At power-up the device loads the primary image from address 0. If that image
fails its CRC or does not complete, the device follows the jump command at the
end of the flash and loads the golden image. The boot address of each image is
the one a PROGRAMN refresh loads next. ``ecpmulti`` places a golden image only
beside at least two multiboot images, which is why the primary image is
written twice.

To program a board, erase the flash and write ``flash.bin`` from address 0
with any SPI flash programmer, either through the device's JTAG port in
background programming or directly on the flash. The image is 16,777,018 bytes
long, and the bytes it leaves out at the end of the flash must read 0xFF. The
flash image script reads every image back out of ``flash.bin``, unpacks it
with ``ecpunpack`` and compares it with the packed configuration, and it
checks each boot address and the jump command. ``make flash-selftest``, run in
CI, shows that check rejecting a flipped byte in the golden image and a jump
to the primary image.

Link timing
-----------

Lanes and forwarded clock
^^^^^^^^^^^^^^^^^^^^^^^^^

Each direction has ten data lanes and a forwarded clock. A lane carries
500 Mb/s, two bits in each cycle of the 250 MHz forwarded clock. The sender
drives each lane and its clock through the same DDR output cell, with the clock
as the bit pattern 1010, so clock edges coincide with data transitions
(edge-aligned at the sender) and the clock is high during the first bit of each
nibble. One 40-bit link word crosses every 8 ns. The mapping of word bits to
lanes and of bytes to words is given in the specification, section Lanes and
words.

Training
^^^^^^^^

The device's receiver places the sampling point of each lane itself. Each data
lane passes through a DELAYF of 128 taps of 25 ps (3,175 ps in all, 1.59 unit
intervals) before its IDDRX2F, and the forwarded clock is not delayed. Training
scans every tap, takes the widest run of taps on which the sequence of the
lane's training nibbles advances correctly, and sets the lane to the middle of that run. It then
chooses a bit slip of 0 to 3 bits for each lane and a delay of 0 to 7 words that
lines the lanes up on the training sequence. The taps chosen can be read from
the lane tap registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - wait for host training words, after the receive reset ends or after a framing loss
     - 2,048 ``rx_clk`` cycles (16.4 us)
   * - tap scan, 8 settling words and 64 test words per tap
     - 9,600 cycles (76.8 us)
   * - smallest eye accepted
     - 16 taps (400 ps)
   * - verification
     - 16 consecutive good training words within 256 words
   * - one full attempt
     - 12,412 cycles (99.3 us)
   * - detection of a stopped forwarded clock
     - within 0.73 us
   * - clock start-up after the forwarded clock returns
     - up to 285 ``osc_clk`` cycles (11.4 us)
   * - link up after the forwarded clock returns
     - 110.7 us at most, so about 9 attempts fit in the 1 ms limit

A failed step, an eye narrower than 16 taps or a framing loss restarts the
attempt from the wait. You must therefore send training words without a break
while your own receiver is untrained and while the device's training words have
``locked`` at 0. A training word whose sequence does not advance by one is a
framing loss, and a change of ``locked`` alone is not. When both sides are trained, send ``IDLE`` words, and send no
request frame until you have received ``LINKUP``.

Each lane must arrive between 3 words (24 ns) ahead of lane 0 and 4 words
(32 ns) behind it, counted in whole words after the bit slip. The word delay
compares 3-bit sequence values, so a lane outside that range aliases by 8
words. Training still passes, because training words repeat every 8 words, but
every request header then fails its CRC-16. Board skew is far below this limit,
so it constrains only the host's transmitter.

Timing budgets
^^^^^^^^^^^^^^

The budgets below hold on speed grades 8 and 7. The device's cell figures of
each grade come from the Project Trellis timing database, and ``make
io-delays`` prints those that the budgets use and works the lane budgets below
from them (runs/io-budgets-grade7.md). The database holds no jitter and no
figure for the DELAYF, the edge clocks or the routing, so those terms are
assumed, as are the host's and the board's. The device's skew and capture
window are the worked examples at 400 MHz in the ECP5 and ECP5-5G High-Speed
I/O Interface technical note, sections Receive Aligned Interface and DDR Clock
to Out Constraints for Transmit Interfaces. They are taken as grade-8 figures
and scaled for grade 7 by the largest grade-7 to grade-8 ratio among the
database figures of the cells in their path, 1.285 on receive (IDDRX2F data
setup, 365 against 284 ps) and 1.168 on transmit (ODDRX2F edge clock to output,
1,141 against 977 ps). Figures marked assumed are not measured on this board.

.. list-table:: Receive lane budget
   :header-rows: 1

   * - Term
     - Grade 8
     - Grade 7
     - Basis
   * - unit interval at 500 Mb/s
     - 2,000 ps
     - 2,000 ps
     - specification, the same on both grades
   * - host output skew, data against forwarded clock, ±160 ps
     - 320 ps
     - 320 ps
     - assumed, aligned transmit example, for the host's cells and so independent of the device's grade
   * - host clock jitter not shared by clock and data
     - 100 ps peak to peak
     - 100 ps peak to peak
     - assumed, for the host's clock and so independent of the device's grade
   * - intersymbol interference on the board
     - 100 ps
     - 100 ps
     - assumed, for the board and so independent of the device's grade
   * - LVDS input buffers, data against forwarded clock
     - 0 ps
     - 2 ps
     - spread of the buffer's delay (437 ps on grade 8, 465 to 467 ps on grade 7), ``make io-delays``
   * - capture window of the DELAYF and IDDRX2F path
     - 688 ps
     - 885 ps
     - assumed, aligned receive example (valid-after to hold-after), scaled by 1.285 on grade 7. It covers the IDDRX2F setup and hold of 382 and 420 ps, ``make io-delays``
   * - eye left for the sampling point
     - 792 ps (31 taps)
     - 593 ps (23 taps)
     - 2,000 ps less the terms above, counted in whole taps of the next row
   * - DELAYF tap
     - 25 ps
     - 25 ps
     - assumed, the specification's figure, because the database holds no DELAYF delay
   * - margin on each side of the chosen tap
     - 15 taps (375 ps)
     - 11 taps (275 ps)
     - half the eye in whole taps, less the centre tap
   * - margin at the smallest eye that training accepts
     - 7 taps (175 ps)
     - 7 taps (175 ps)
     - 16-tap eye, centre at its eighth tap, set by training alone

The grade-7 eye of 23 taps is 7 taps wider than the 16 taps that training
accepts, so training accepts a grade-7 lane with every term at its budget
figure. It would still accept it with any tap delay from 14.9 to 37.0 ps
(12.8 to 49.5 ps for the 31 taps of grade 8), so the assumed tap is not
critical.

Static skew between a lane and the forwarded clock, from the board, the host's
output cells or the clock's insertion delay through the ECLKSYNCB and the edge
clock, moves the lane's eye but does not narrow it. The scan covers 3,175 ps,
so an eye up to 3,175 - 2,000 = 1,175 ps wide always lies wholly inside it,
whatever the static skew. The budget's eyes of 792 and 593 ps do, and a wider
eye cut by the end of the scan still leaves a run of at least 1,175 ps. A
change of grade changes these insertion delays and so only moves the eye,
which the scan takes up as it takes up any static skew. The bit slip and the
word delay act on whole bits and words after that. Every lane passes through
the same cells on the same edge clock, so a change of grade moves all lanes
together. The largest grade-7 change on the receive path in the database, 81 ps
of IDDRX2F data setup, is also far below one bit (2,000 ps), so the bit slip
and the lane skew tolerance above hold on both grades.

Drift of the clock and data paths with temperature and voltage after training
is not characterized. It must stay within the margin above, because the
receiver does not retrain while the link is up. Drift beyond it shows as link
CRC errors or framing losses, and a framing loss retrains.

.. list-table:: Transmit lane budget
   :header-rows: 1

   * - Term
     - Grade 8
     - Grade 7
     - Basis
   * - unit interval at 500 Mb/s
     - 2,000 ps
     - 2,000 ps
     - specification, the same on both grades
   * - device output skew, data against ``tx_lane_clk``
     - 320 ps (±160 ps)
     - 374 ps (±187 ps)
     - assumed, aligned transmit example, scaled by 1.168 on grade 7
   * - ODDRX2F and LVDS output buffers, data against ``tx_lane_clk``
     - 6 ps
     - 12 ps
     - spread of the two cells' delays, ``make io-delays``. Data and clock pass through the same cells, so only the spread remains of their 1,936 ps (grade 8) and 2,154 ps (grade 7)
   * - jitter of the transmit edge clock from ``osc_clk`` and the PLL
     - 100 ps peak to peak
     - 100 ps peak to peak
     - assumed. The database holds no jitter figure, and the same figure is taken on both grades
   * - intersymbol interference on the board
     - 100 ps
     - 100 ps
     - assumed, for the board and so independent of the device's grade
   * - eye at the host's pins
     - 1,474 ps
     - 1,414 ps
     - 2,000 ps less the terms above
   * - static skew between the lanes of bank 2 and bank 3
     - not characterized
     - not characterized
     - removed by the host's per-lane training

The host's receiver must train on the grade-7 eye of 1,414 ps as the device's
receiver does, with a delay range above one unit interval and the lane skew
tolerance given above.

The SPI port has no clock of its own inside the device. ``spi_sck``,
``spi_cs_n`` and ``spi_mosi`` pass together through a two-flop synchronizer in
``osc_clk``, and the port acts on a rising edge of ``spi_sck`` 2 to 3
``osc_clk`` cycles (80 to 120 ns) after it. At the 5 MHz limit each bit lasts
200 ns, which is 25 MHz / 5 MHz = 5 samples, and each half period 2.5 samples.
Every figure counted in ``osc_clk`` cycles is the same on both grades. The
grade enters only through the skew between the input pins and the device
delay from ``spi_sck`` to ``spi_miso``. That delay is made of the ``spi_sck``
input buffer and route to the synchronizer, the clock to output of the
flip-flop that drives ``spi_miso``, and its route and output buffer. The
insertion delay of ``osc_clk`` drops out, because it delays the sampling and
the output flip-flop alike.

.. list-table:: SPI budget
   :header-rows: 1

   * - Parameter
     - Grade 8
     - Grade 7
     - Basis
   * - ``spi_sck`` frequency
     - at most 5 MHz
     - at most 5 MHz
     - specification
   * - ``spi_sck`` high time and low time
     - at least 60 ns each
     - at least 60 ns each
     - one ``osc_clk`` period (40 ns) with margin, so every level is sampled
   * - ``spi_cs_n`` low before the first rising edge of ``spi_sck``
     - at least 40 ns
     - at least 40 ns
     - one ``osc_clk`` period
   * - ``spi_cs_n`` low after the last rising edge of ``spi_sck``
     - at least 40 ns
     - at least 40 ns
     - one ``osc_clk`` period, so the port sees the 40th edge
   * - ``spi_cs_n`` high between transfers
     - at least 80 ns
     - at least 80 ns
     - two ``osc_clk`` periods, so the port sees the end of the transfer
   * - ``spi_mosi`` sampling point
     - 0 to 40 ns after the rising edge of ``spi_sck``
     - 0 to 40 ns after the rising edge of ``spi_sck``
     - the ``osc_clk`` edge that first sees ``spi_sck`` high
   * - LVCMOS33 input buffers, ``spi_sck`` against ``spi_mosi``
     - 0.05 ns
     - 0.10 ns
     - spread of the buffer's delay (0.92 to 0.97 ns on grade 8, 0.96 to 1.06 ns on grade 7), ``make io-delays``
   * - ``spi_mosi`` setup before the rising edge
     - 5 ns
     - 5 ns
     - assumed skew between ``spi_sck`` and ``spi_mosi`` at the synchronizer, board and routes included, which holds the buffers' spread above
   * - ``spi_mosi`` hold after the rising edge
     - 45 ns
     - 45 ns
     - 40 ns sampling window and the assumed 5 ns skew
   * - device delay from ``spi_sck`` to ``spi_miso`` beyond the ``osc_clk`` cycles
     - 15 ns
     - 15 ns
     - assumed. The buffers and the flip-flop take 3.56 ns on grade 8 and 3.95 ns on grade 7 (``make io-delays``), which leaves 11.4 and 11.1 ns for the two routes. In the routed grade-8 design no path from an ``osc_clk`` flip-flop to an asynchronous endpoint, output pins included, takes more than 4.01 ns with the clock to output (runs/pnr-grade8-routed.md, Clock crossings)
   * - ``spi_miso`` change after the rising edge
     - 80 to 135 ns
     - 80 to 135 ns
     - 2 to 3 ``osc_clk`` cycles and the device delay
   * - ``spi_miso`` change against the falling edge at 5 MHz
     - 20 ns before to 35 ns after
     - 20 ns before to 35 ns after
     - falling edge 100 ns after the rising edge
   * - ``spi_miso`` setup at the host's next rising edge
     - 55 ns
     - 55 ns
     - 200 - 135 ns, less an assumed 10 ns host setup
   * - ``spi_miso`` hold after the host's rising edge
     - at least 80 ns
     - at least 80 ns
     - 2 ``osc_clk`` cycles
   * - first transfer after ``rst_n`` rises
     - at least 200 ns later
     - at least 200 ns later
     - the first ``osc_clk`` edge after the rise must see ``spi_cs_n`` high (40 ns), with margin

A host that changes ``spi_mosi`` on the falling edge of ``spi_sck`` leaves 55 ns
of hold margin at 5 MHz. ``spi_miso`` changes near the falling edge, as mode 0
expects, but it follows the rising edge that the port saw, not the falling edge
itself. At a lower frequency it still changes 80 to 135 ns after the rising
edge. The port would work up to about 6.9 MHz (a 145 ns period), so the 5 MHz
limit leaves 55 ns of margin. At 5 MHz the host's setup still holds with a
device delay of up to 70 ns, so the assumed 15 ns is not critical on either
grade.

``rst_n`` is asserted asynchronously and has no glitch filter, so a low pulse of
any width resets the device. Hold it low for at least 80 ns and keep it free of
glitches. ``irq_n`` is driven from a flip-flop in ``osc_clk``. It falls one
``osc_clk`` cycle after an unmasked bit of the interrupt status register is
set, and it rises within 0.2 us of the 40th rising edge of ``spi_sck`` in
the write that clears the last unmasked bit.

SPI register port
-----------------

A transfer is one command, framed by ``spi_cs_n`` low, in SPI mode 0
(``spi_sck`` idle low, data sampled on the rising edge). You send an 8-bit
command, with bit 7 set for a write and the register address in bits 6:0, and
then 32 data bits, everything most significant bit first. On a read,
``spi_miso`` carries the register from the first data bit on, bit 31 first, and
0 during the command byte. On a write, ``spi_miso`` carries 0. A write takes
effect at the 40th rising edge of ``spi_sck``. A transfer cut short writes
nothing, and rising edges after the 40th are ignored. ``spi_miso`` is high
impedance while ``spi_cs_n`` is high and while ``rst_n`` holds the register
block in reset.

A transfer whose ``spi_cs_n`` fell before ``rst_n`` rose is ignored to its
end. It writes nothing and ``spi_miso`` carries 0 for the rest of it, and the
port answers from the next fall of ``spi_cs_n``. A transfer that starts at
least 0.2 us after ``rst_n`` rises is served. For one that starts earlier the
order is free, and it is either served whole or ignored whole.

A read is served from a copy latched in ``osc_clk`` in one cycle, when the port
sees the 8th rising edge of ``spi_sck``, so all 32 bits belong to one moment.
The registers live in ``osc_clk``, which only ``rst_n`` resets, so the port
answers during a reset of any other domain and no access waits for another
clock. A register fed from a domain in reset keeps its last value, except the
lane tap registers (see their row).

.. list-table::
   :header-rows: 1
   :widths: 8 14 7 7 10 54

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - identification
     - 31:0
     - R
     - 0x4C5A4F31
     - "LZO1" in ASCII
   * - 0x01
     - control
     - 0
     - R/W
     - 1
     - link enable. Writing 0 holds the receive side in reset, as the soft receive reset does, so the link drops and stays in training.
   * -
     -
     - 1
     - R/W
     - 0
     - receive reset: the receive domain stays in reset while the bit is 1
   * -
     -
     - 2
     - R/W
     - 0
     - core reset: the core domain, the completion queue and the transmit domain stay in reset while the bit is 1
   * -
     -
     - 3
     - R/W
     - 0
     - transmit reset: the completion queue and the transmit domain stay in reset while the bit is 1
   * - 0x02
     - threshold
     - 12:0
     - R/W
     - 3,584
     - longest compressed stream in bytes, latched into each page when its header is accepted. The whole 32-bit value written is compared, so any write above 4,096 (0x2000 included) stores 4,096
   * - 0x03
     - status
     - 0
     - R
     - live
     - forwarded receive clock present
   * -
     -
     - 1
     - R
     - live
     - receiver trained
   * -
     -
     - 2
     - R
     - live
     - host trained (the host's training words show ``locked``, or it sends ``IDLE`` or ``START``)
   * -
     -
     - 3
     - R
     - live
     - link up: the transmitter has sent ``LINKUP`` and the resync frame and is in normal operation
   * -
     -
     - 4
     - R
     - live
     - hash table clear finished after ``rst_n`` or a core reset
   * -
     -
     - 5, 6, 7
     - R
     - live
     - receive, core and transmit domain in reset
   * -
     -
     - 8, 9
     - R
     - live
     - core PLL locked, transmit PLL locked
   * - 0x04
     - interrupt status
     - 4:0
     - R/W1C
     - 0
     - bit 0 link down, 1 link up (falling and rising edges of status bit 3), 2 parity error, 3 framing loss, 4 clock loss. Write 1 to clear a bit
   * - 0x05
     - interrupt mask
     - 4:0
     - R/W
     - 0x1F
     - 1 masks the interrupt status bit of the same number
   * - 0x08
     - pages in
     - 31:0
     - R
     - 0
     - request headers accepted
   * - 0x09
     - pages out
     - 31:0
     - R
     - 0
     - completion frames sent in full, end word included
   * - 0x0A
     - raw fallbacks
     - 31:0
     - R
     - 0
     - completion frames sent with status 0x01 and end code 0xE0
   * - 0x0B
     - parity errors
     - 31:0
     - R
     - 0
     - completion frames sent with status 0x10 or end code 0xE1
   * - 0x0C
     - link CRC errors
     - 31:0
     - R
     - 0
     - request pages that end with status 0x11
   * - 0x0D
     - framing losses
     - 31:0
     - R
     - 0
     - framing losses of the receiver, including bad request headers and requests that found no free slot
   * - 0x0E
     - clock losses
     - 31:0
     - R
     - 0
     - losses of the forwarded receive clock after the link supervisor had found it running
   * - 0x0F
     - bank conflict cycles
     - 31:0
     - R
     - 0
     - ``core_clk`` cycles in which at least one stream's lookup was not granted
   * - 0x10
     - bytes in
     - 31:0
     - R
     - 0
     - 4,096 times pages in
   * - 0x11
     - bytes out
     - 31:0
     - R
     - 0
     - payload bytes of the completion frames counted in pages out
   * - 0x12
     - control CRC errors
     - 31:0
     - R
     - 0
     - ``IDLE`` and ``START`` words dropped for a bad CRC-8
   * - 0x20 + n
     - lane tap n
     - 6:0
     - R
     - 0
     - DELAYF tap of receive lane n (n = 0 to 9), 0 to 127. While control bit 1 is 1 or control bit 0 is 0, the receive domain is held in reset with ``rx_clk`` stopped, and the register reads either its last value or 0, as the phase of its crossing when the clock stopped decides. While the forwarded clock is lost it keeps its last value. In the clock start-up sequence that follows either, ``rx_clk`` runs with the domain still in reset and the register reads 0 until training moves the tap

Unlisted addresses and unlisted bits read 0, and writes to them and to
read-only registers are ignored. The control register is written whole, so
write every bit each time.
Counters are 32 bits wide, wrap, and are reset only by ``rst_n``.

Completions and end codes
-------------------------

Completion statuses, end codes and the CRC-32 field are defined in the
specification, sections Frames and Link states and resynchronization. The
points below are those that you see only at the link.

- Every request whose header was accepted gets exactly one completion frame,
  unless a link event intervenes and the next resync frame does not list it.
- Completions of pages on one engine come in the order of their requests,
  except that completions posted again after a transmit reset go out in slot
  index order. Completions of pages on different engines come in any order.
- An end code 0xE1 on a completion overrides its header's status. The page
  failed with a parity error found while its payload was being sent, and the
  parity error counter counts it.
- The resync frame always ends with code 0xE0 and the CRC-32 of its entry
  words. An empty list gives a CRC-32 of 0.
- A request end word with a code other than 0xE0 and 0xE1 is a framing loss,
  and its page completes with status 0x12.

Contention and ordering
-----------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome depends on timing that you cannot see at the pins,
it says that the order is free, and a test must accept either result.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where requests meet
     - Outcome
   * - lookups of several streams on one hash bank
     - Streams present in two phases, the even streams in even ``core_clk`` cycles and the odd streams in odd ones, so a bank only ever arbitrates the four streams of one phase at a time. Each bank grants up to two requests a cycle, on ports not taken by an insert or sweep erase due in that cycle or reserved for a waiting sweep read, every presented head before any second, and among each kind round-robin from the stream after the one of the same phase it granted last. A port booked for an insert that arrives as not kept is free for a lookup in its booked cycle. A refused head stays at the front of its stream's queue and is presented again two cycles later. The queue hands out at most two entries per presentation, so the delay is never made up, and the engine loses two issue cycles for each refused head and one for each head granted without its second. Every ``core_clk`` cycle in which any presented head is refused counts once in the bank conflict register. Streams never share rows, so a refusal changes timing and never a completion.
   * - a head and its second on one bank, or the second granted alone
     - When both are granted they take the two ports of the bank and both read in the same cycle. A second granted while its head is refused at another bank is discarded: it stays queued, returns nothing and its insert port is left idle or handed to another lookup. The second is never decided before its head.
   * - a head and its second on one row
     - Both inserts are booked for one address in one cycle. The row ends holding the second's position when the second is kept, the head's when only the head is kept, and its old entry when neither is. This is the entry the sequential table holds, so the completion is that of the model.
   * - heads and seconds of two streams on one bank in one cycle
     - Streams never share rows, so they only compete for the two ports. Which stream is served first follows the round-robin order of their phase, and the completions do not depend on it.
   * - a restart or skip of a stream and its queued requests
     - The restart drops every request of the stream still queued, and a skip drops those below its position. A request granted before the drop arrives is returned and squashed by its engine, and its insert port is left idle or handed to another head. A restart, or a skip above every request stored before it, not counting the request that arrives with it, that arrives in the cycle in which requests are granted wins over those grants. The requests return nothing, and a head refused in that cycle still counts a conflict; a skip returns their credits while a restart does not. A skip that leaves stored requests queued takes back no grant of its own cycle, and those requests are returned and squashed. Either way the parse and every completion stay those of the sequential model.
   * - a sweep visit and a lookup or insert on one row
     - The lookup or insert wins. A sweep reads a row only after 12 cycles without a granted lookup of that row, a discarded second included, and only in a cycle in which no registered request, head or second, asks for the bank, unless it has waited 16 cycles, when it reserves one port for a cycle. Its erase is cancelled by a lookup of the row granted between its read and its write, or by a registered request for the row, head or second, in the cycle of the write, and the row is visited again. A sweep never changes a lookup's result, so at the pins it shows only in the conflict count.
   * - a threshold write with pages in flight
     - Each page uses the threshold that is in ``core_clk`` when its claim arrives there, within 0.3 us after its ``START`` word reaches the pins. A write reaches ``core_clk`` 0.15 to 0.52 us after its 40th rising edge of ``spi_sck``. A page whose header was accepted before that edge uses the old value, and a page whose ``START`` word arrives more than 1 us after it uses the new value. For pages in between the order is free. A claimed page never changes its threshold.
   * - a link event during a completion frame
     - The transmitter stops the frame at once and sends training words. The output slot is freed only in the cycle its end word is sent with the link up, so the cut page stays in its slot, is listed in the resync frame, and its frame is sent again in full after the resync. A frame whose end word went out before the event is not sent again and is not listed.
   * - XON cleared during a completion frame
     - The frame runs to its end word. XON is sampled only before the ``START`` word of a completion frame, and the resync frame does not wait for it.
   * - a receive loss against a page being received
     - A page whose header was accepted and whose end word was not yet checked completes with status 0x12, no payload and a CRC-32 field of 0. After a framing loss the receiver completes it. After a clock stop the core side completes it when the link supervisor reports the loss, within 0.73 us. For a clock stop within 0.25 us after the page's end word reached the pins, the order is free and the page completes either normally or with 0x12.
   * - a receive loss against complete pages
     - Pages whose end word was checked are compressed and sent normally, and each is listed in the resync frame while it is in a slot.
   * - a request when no slot is free
     - The header is a framing loss and the page is not accepted. This breaks the credit rule and is counted as a framing loss.
   * - which engine takes a page
     - An engine with both slots free goes first, otherwise the next engine in turn whose next slot is free. The choice depends on timing, so the engine number in the completion header is free. The payload does not depend on it.
   * - two pages finishing in the same cycle on different engines
     - Each output unit posts a finished page once, and the completion queue holds it as waiting until it is queued. The queue grants one waiting engine a ``core_clk`` cycle, round-robin from the engine after the one granted last, and queues the granted page in the next cycle, so a completion waits behind at most seven others. Frames go out in the queue's order. The pages of one engine are posted in request order, and an engine posts its next page only after the queue has answered the last one.
   * - a counter read while it counts
     - The 32 bits are coherent. The value may lag the events by the crossing latency in the next table.
   * - a register access during a domain reset
     - It is answered normally and never waits. The status register shows the reset, and a register fed from the domain in reset keeps its last value, except the lane tap registers (see their row). During ``rst_n`` the port itself is in reset and ignores transfers, and a transfer still under way when ``rst_n`` rises is ignored to its end.
   * - a soft reset written while another is held
     - Each domain follows its own bit. A core or transmit reset both hold the completion queue, the transmitter and every crossing between ``core_clk`` and ``tx_clk``, and these leave reset only when both bits are 0. The receive reset is independent of the other two.
   * - an interrupt event and a write that clears its bit, in one ``osc_clk`` cycle
     - The bit stays set.
   * - credits and the header count at ``LINKUP``
     - The header count is captured in the same ``core_clk`` cycle as the resync list. The credit count is the cumulative count as the transmitter saw it when it built the ``LINKUP`` word, which can only be newer. No header is accepted between the snapshot and ``LINKUP``, because you send no request before ``LINKUP``, so the credit count less the header count never exceeds the free slots.

A register read latches its value 80 to 120 ns after the 8th rising edge of
``spi_sck``. The value includes every event older than that by the lag below.

.. list-table:: Crossing lag of register values
   :header-rows: 1

   * - Registers
     - Source clock
     - Lag at most
   * - pages in, bytes in, link CRC errors, framing losses, control CRC errors
     - ``rx_clk``
     - 0.13 us
   * - pages out, raw fallbacks, parity errors
     - ``tx_clk``
     - 0.13 us
   * - bytes out
     - ``tx_clk``
     - 0.42 us
   * - bank conflict cycles
     - ``core_clk``
     - 0.10 us
   * - clock losses
     - ``osc_clk``
     - 0.08 us after the loss is detected
   * - lane taps
     - ``rx_clk``
     - 0.42 us
   * - status bits
     - their own domains
     - 0.08 us

Every event is counted, however close it follows the one before, so a burst
of corrupted control words reads as its full count in the control CRC error
register.

Resets at the ports
-------------------

What each domain's reset does alone is given in the specification, section
Resets. A soft reset takes effect 0.16 to 0.20 us after the 40th rising edge
of ``spi_sck`` in the write that sets its bit. The core and transmit domains
leave reset 0.17 to 0.23 us after the 40th rising edge of the write that clears
the bit, and the receive domain after the clock start-up that follows. The
table adds what you see at the link and when the first access can follow.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - At the link
     - First access after it ends
   * - receive (control bit 1, or a stopped forwarded clock)
     - Within 0.1 us after the receive domain enters reset (after a clock stop, when the loss is detected), the transmitter cuts any completion frame and sends training words with ``locked`` at 0. After the reset ends, the clock start-up takes up to 11.4 us and training up to 99.3 us. When both sides are trained, the device sends ``LINKUP``, the resync frame and then ``IDLE`` words. The resync frame lists every page in a slot, pages cut by the reset included, and their completions (status 0x12 for the cut ones) follow.
     - Registers at once. Requests after ``LINKUP``. Words sent while the receiver trains are ignored.
   * - core (control bit 2)
     - The transmit domain is reset with the core, so the link carries the all-zero training word (sequence 0, ``locked`` 0) while the bit is 1, and then training words. Your training words make the device's receiver retrain too. Every page in the engines is lost. The hash table is cleared in 512 ``core_clk`` cycles (6.8 us) after the release, and only then does the credit count become 16. ``LINKUP`` carries the header and credit counts since the release, and the resync frame lists no page from before the reset. A page whose header was accepted while the reset was asserted may be kept or dropped, and the resync frame says which.
     - Registers at once. Requests after ``LINKUP``. A request that arrives while the core is in reset finds no free slot and is a framing loss.
   * - transmit (control bit 3)
     - The link carries the all-zero training word while the bit is 1, and then training words, and both directions retrain. The engines keep compressing. ``LINKUP`` carries counts that the reset did not change, and the resync frame lists every page still in a slot. Completions posted before the reset and not yet freed are posted again in the order of their slot index (2 x engine + slot), and later ones follow in posting order.
     - Registers at once. Requests after ``LINKUP``.
   * - ``rst_n``
     - Everything is reset. ``spi_miso`` is high impedance and ``irq_n`` high while ``rst_n`` is low. ``tx_lane_clk`` stops while ``rst_n`` is low and for about 2.7 us after it rises, while the transmit clock restarts, and the transmit domain leaves reset about 3.4 us after ``rst_n`` rises. The link then carries training words until both sides are trained, followed by ``LINKUP`` with a header count of 0 and 16 credits and an empty resync frame.
     - Registers 0.2 us after ``rst_n`` rises, with every register at its reset value. Requests after ``LINKUP``.
