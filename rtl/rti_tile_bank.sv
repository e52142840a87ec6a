// Tile coefficient banks

module rti_tile_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         swap,
  input  logic         load_valid,
  input  logic [200:0] load_data,
  output logic [200:0] active_word
);

  logic [199:0] active_coefficients;
  logic [199:0] shadow_coefficients;
  logic         active_valid;
  logic         shadow_valid;

  // A swap exchanges the two banks instead of toggling a read select, so the
  // multipliers read the active bank straight from flops. A load in the swap
  // cycle lands in the bank that was active until then, as with a select.

  // Exchange or load the coefficients
  always_ff @(posedge clk) begin
    if (swap) begin
      active_coefficients <= shadow_coefficients;
    end
    if (load_valid) begin
      shadow_coefficients <= load_data[199:0];
    end else if (swap) begin
      shadow_coefficients <= active_coefficients;
    end
  end

  // Exchange or load the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      if (swap) begin
        active_valid <= shadow_valid;
      end
      if (load_valid) begin
        shadow_valid <= load_data[200];
      end else if (swap) begin
        shadow_valid <= active_valid;
      end
    end
  end

  assign active_word = {active_valid, active_coefficients};

endmodule
