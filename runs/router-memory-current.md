# Router memory currents

The kit's fakeram Liberty carries placeholder power, so the router's memories are judged in two cases. The zero case
reads a run-time copy of each master's Liberty with every power table and the leakage set to zero
(`tests/cases/router/flow/memory.py`, run at the end of the flow into build/router/memory). The upper case reads the
same copy and adds `power.macro_mw` for each master, which is `upper_ma` of tests/cases/router/memory_currents.csv
times 0.70 V. The same script writes that file from the routed block:

    python3 tests/cases/router/flow/memory.py --out tests/cases/router/memory_currents.csv \
        --spef build/router/results/asap7/router/base/6_final.spef \
        --netlist build/router/results/asap7/router/base/6_final.v --period-ps 850 fakeram7_256x34 fakeram7_256x32

## Bound

Every pin is taken as rising once per access, with an access in every cycle of the fastest clock that any instance
runs on. That clock is the router clock in either mode, 850 ps (1.176 GHz), since `clk_noc` and `clk_aux` share that
period. So

    I_upper = (C_inputs + C_outputs + C_array) x 0.70 V x 1.176 GHz

- C_inputs is the sum of the Liberty's input pin capacitances: 25 fF on `clk` and 5 fF on each of `ce_in`, `we_in`,
  the 8 address bits and the data bits.
- C_outputs is the total extracted capacitance of the nets that the read data drives, taken from the instance of
  the master with the largest sum in the start's SPEF.
- C_array is our estimate of what the array itself switches per access. Each column's bitline swings fully, as in a
  write: a wire the height of the macro at 0.18 fF/um plus one access device's drain (0.03 fF) per row. One wordline
  swings too: a wire the width of the macro plus two gates per column. Decoders, precharge and sense amplifiers are
  taken as half again as much.

Leakage, short-circuit current and the peak within a cycle are not counted.

## Figures

| master | instances | C_inputs | C_outputs (largest) | bitline | wordline | C_array | total | upper_ma | macro_mw |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| fakeram7_256x34 | 10 | 245 fF | 533.9 fF | 15.24 fF | 3.65 fF | 782.7 fF | 1561.6 fF | 1.286 | 0.9002 |
| fakeram7_256x32 | 2 | 235 fF | 206.8 fF | 15.24 fF | 3.43 fF | 736.7 fF | 1178.5 fF | 0.971 | 0.6797 |

For fakeram7_256x34 (256 rows, 34 columns, 8.93 um by 42.0 um): the bitline is 42.0 x 0.18 + 256 x 0.03 = 15.24 fF,
the wordline 8.93 x 0.18 + 2 x 34 x 0.03 = 3.65 fF, and the array 1.5 x (34 x 15.24 + 3.65) = 782.7 fF. With the pins,
1561.6 fF x 0.70 V x 1.176 GHz = 1.286 mA, or 0.900 mW. The twelve memories then draw 14.8 mA in the upper case (10 x 1.286 + 2 x 0.971).

The largest output load belongs to a memory whose read data runs to logic across a channel, 15.7 fF a bit on the
full block. On the reduced block, with its memories beside their logic, the same master's outputs load only 43.3 fF
in all, which gives 0.836 mA. The reduced block's judged upper variants use the full block's figure.

The zero case draws nothing from the memories beyond the switching of the nets that their outputs drive, which the
judge counts with the memory in either case.
