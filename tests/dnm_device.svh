// ===========================================================================
// dnm_device.svh
// Matcher, its clocks and the bench's model and drivers
// ===========================================================================

  `include "dnm_ports.svh"

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  realtime ref_period = 10.0;
  realtime reg_period = 5.0;

  task automatic run_clocks();
    fork
      forever begin
        #(ref_period / 2.0);
        ref_clk = ~ref_clk;
      end
      begin
        #(1.3);
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  endtask

  `include "dnm_tb_model.svh"
  `include "dnm_tb_table.svh"
  `include "dnm_tb_board.svh"
  `include "dnm_tb_driver.svh"

