# Lane tap registers during a receive reset

The interface's register rule says that a register fed from a domain in
reset keeps its last value. A reading of the RTL suggested that the lane tap
registers break it, because `rx_training.sv` clears the taps in `rx_clk`
while training is down. This probe measured what the registers read, at the
pins, on commit b21260f with Verilator 5.046 and the top-level bench at seed 1.

## Probe

A scenario added to a scratch copy of `tb/top/scenarios.cpp` (not kept in the
tree) trained the link, then ran six rounds: control = 0x3 (link enabled,
receive reset), a 30 us stop of the forwarded clock, and control = 0 (link
disabled), twice each. It read the ten lane tap registers and the status
register before each disturbance, about 1 us after status bit 5 (receive
domain in reset) was set, 3 us later, and after the link was up again. The
soft-reset and link-disable rounds released the bit after the second read;
the reads after a clock stop began 10 us into the stop, and the ten reads
take about 10 us in all. The scenario's loop:

    read_taps(bench, "trained");
    if (round % 3 == 1) { bench.stop_host_clock(30 * US); bench.run_for(10 * US); read_taps(...); bench.run_for(25 * US); }
    else {
      bench.spi_write(REG_CONTROL, round % 3 == 2 ? 0 : (CONTROL_LINK_ENABLE | CONTROL_RESET_RECEIVE));
      bench.run_until(/* status bit 5 set */);
      bench.run_for(1 * US + round * 37 * NS);
      read_taps(...); bench.run_for(3 * US); read_taps(...);
      bench.spi_write(REG_CONTROL, CONTROL_LINK_ENABLE);
    }
    wait_link_up(...); read_taps(bench, "after");

## Result

| Round | Disturbance | Taps 1 us into the reset | 3 us later | After link up |
|---|---|---|---|---|
| 0 | control 0x3 | 81 55 79 80 48 35 61 82 92 79 (last values) | same | 81 55 79 80 48 35 61 82 92 79 |
| 1 | clock stopped | 81 55 79 0 0 0 11 25 39 52 (see below) | - | 81 55 79 80 48 35 61 82 92 79 |
| 2 | control 0 | all 0 | all 0 | 81 55 79 80 48 35 61 82 92 80 |
| 3 | control 0x3 | all 0 | all 0 | 81 55 79 80 48 35 61 82 92 79 |
| 4 | clock stopped | 81 55 79 0 0 0 11 25 39 53 | - | 81 55 79 80 48 35 61 82 92 80 |
| 5 | control 0 | 81 55 79 80 48 35 61 82 92 80 (last values) | same | 81 55 79 80 48 35 61 82 92 79 |

Status read 0x330 in every read during a reset (clear finished, receive
domain in reset, both PLLs locked) and 0x31F when trained. The scenario's
8 checks passed (link up again within 1 ms every time).

## Reading

`rx_clk` does not keep running through a soft receive reset. The link
supervisor goes to its `DOWN` state, which stops the edge clock and holds the
divider in reset, one `osc_clk` cycle after it raises the receive reset. The
taps clear on the next `rx_clk` edge, and the register block's copy follows
only if the tap word's handshake takes the cleared word in the few `rx_clk`
cycles before the clock stops. So in a soft receive reset or with the link
disabled the registers read either their last values (rounds 0 and 5) or 0
(rounds 2 and 3), and that value holds while the reset does.

With the forwarded clock stopped, `rx_clk` stops before the reset can clear
anything, so the registers keep their last values. The mixed reads of rounds
1 and 4 are ten reads at different moments: lanes 0 to 2 were read during
the stop, lanes 3 to 5 after the clock returned, while the clock start-up
sequence ran `rx_clk` with the domain still in reset (0), and lanes 6 to 9
during the first tap scan of training.

The interface's lane tap row now states these cases, and the register rule
and the contention row for a register access during a domain reset name the
lane tap registers as their exception. The clock and reset plan's Resets
section, which says the taps clear on the first clock edge inside a reset
and show so at a port only while the reset is asserted, holds as written.
