.. list-table:: Long-life grade in each timing run of build/signoff_full
   :header-rows: 1

   * - Mode
     - Corner
     - Role
     - Cell late
     - Cell early
     - Net late
     - Net early
     - SRAM late
     - SRAM early
     - Data transition (ns)
     - Clock transition clk (ns)
     - Clock transition apb_pclk (ns)
     - Result
   * - func
     - ss_100C_1v60
     - slow
     - 1.113
     - 0.950
     - 1.050
     - 0.950
     - 1.166
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
   * - func
     - tt_025C_1v80
     - typical
     - 1.050
     - 0.950
     - 1.050
     - 0.950
     - 1.100
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
   * - func
     - ff_n40C_1v95
     - fast
     - 1.050
     - 0.950
     - 1.050
     - 0.950
     - 1.100
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
   * - shift
     - ss_100C_1v60
     - slow
     - 1.113
     - 0.950
     - 1.050
     - 0.950
     - 1.166
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
   * - shift
     - tt_025C_1v80
     - typical
     - 1.050
     - 0.950
     - 1.050
     - 0.950
     - 1.100
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
   * - shift
     - ff_n40C_1v95
     - fast
     - 1.050
     - 0.950
     - 1.050
     - 0.950
     - 1.100
     - 0.900
     - 1.000
     - 0.500
     - 0.500
     - pass
