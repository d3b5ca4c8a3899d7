# zero memory current: the zeroed Liberty alone
