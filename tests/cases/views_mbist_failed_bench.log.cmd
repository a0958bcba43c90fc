bench +verilator+seed+1 +test=mbist +period_ns=1.176
