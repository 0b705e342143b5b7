// One header field, captured from the beats at its offset behind the Ethernet header
module qpc_ingress_field #(
  parameter int OFFSET = 0,          // bytes from the start of the IPv4 header, may be negative
  parameter int BYTES  = 1,
  parameter int WIDTH  = 8 * BYTES   // low bits of the field that are kept
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  input  logic [1:0]       beat_index,  // 3 for every beat after the third
  input  logic             beat_vlan,
  input  logic [255:0]     beat_data,
  output logic [WIDTH-1:0] value        // network order
);

  localparam int PLAIN_START = 14 + OFFSET;
  localparam int VLAN_START  = 18 + OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (beat_valid) begin
      for (int i = 0; i < BYTES; i++) begin
        for (int b = 0; b < 8; b++) begin
          if (8 * (BYTES - 1 - i) + b < WIDTH) begin
            if (!beat_vlan && beat_index == 2'((PLAIN_START + i) / 32))
              value[8 * (BYTES - 1 - i) + b] <= beat_data[8 * ((PLAIN_START + i) % 32) + b];
            if (beat_vlan && beat_index == 2'((VLAN_START + i) / 32))
              value[8 * (BYTES - 1 - i) + b] <= beat_data[8 * ((VLAN_START + i) % 32) + b];
          end
        end
      end
    end
  end

endmodule
