// Register file bank, two read copies

module wbf_slice_bank (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [7:0]       write_mask,
  input  logic [63:0]      write_data,
  input  logic [1:0]       read_enable,
  input  logic [1:0][5:0]  read_address,
  output logic [1:0][63:0] read_data
);

  logic [63:0] write_bits;

  // Expand the byte mask
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      write_bits[8*y +: 8] = {8{write_mask[y]}};
    end
  end

  wbf_sram_64x64 u_copy_a (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_bits)
  );

  wbf_sram_64x64 u_copy_b (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_bits)
  );

endmodule
