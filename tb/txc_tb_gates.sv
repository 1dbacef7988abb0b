// Enable of each first-level clock gate of txc_clock_ctl, checked in the idle window
`timescale 1ns/1ps

module txc_tb_gate_probe (
  input logic clk,
  input logic enable
);

  int    gate = -1;
  string path;
  bit    seen_open = 1'b0;

  function automatic string gate_name(input int index);
    case (index)
      0, 1, 2, 3: return $sformatf("bank %0d", index);
      4: return "lanes";
      5: return "bins";
      6: return "flush";
      7: return "responses";
      default: return "L2";
    endcase
  endfunction

  // gate number from the instance path
  // The probe sits in every instance of the gate cell. The RTL and a flat
  // netlist both keep the gate's path in the instance name, so the gate
  // number is taken from "u_clock_ctl.g_gate[N]" in either form.
  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 19 < path.len(); i++) begin
      if (path.substr(i, i + 18) == "u_clock_ctl.g_gate[") begin
        gate = path.getc(i + 19) - "0";
      end
    end
  end

  // Sampled at the falling edge, between updates of the enable flop
  always @(negedge clk) begin
    if (gate >= 0 && txc_tb.idle_window_open && enable !== 1'b0 && !seen_open) begin
      seen_open = 1'b1;
      txc_tb.errors++;
      $error("%0t: clock gate of %s enabled in the idle window (u_clock_ctl.g_gate[%0d] enable %b)",
             $realtime, gate_name(gate), gate, enable);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R txc_tb_gate_probe u_idle_probe (
  .clk    (CLK),
  .enable (ENA)
);
