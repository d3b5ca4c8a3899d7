# upper memory current: upper_ma of tests/cases/router/memory_currents.csv times 0.70 V
[power.macro_mw]
fakeram7_256x34 = 0.8904
fakeram7_256x32 = 0.7056
