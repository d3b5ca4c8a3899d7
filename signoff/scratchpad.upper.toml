# upper memory current: upper_ma of tests/cases/scratchpad/memory_currents.csv times 0.70 V
[power.macro_mw]
fakeram7_256x32 = 1.1718
