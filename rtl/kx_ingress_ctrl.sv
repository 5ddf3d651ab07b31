// Ingress bank controller

module kx_ingress_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  phase,
  input  logic        half,
  input  logic        pass,

  input  logic [7:0]  read_col_a,
  input  logic [7:0]  read_col_b,

  input  logic        write,
  input  logic [7:0]  write_col,
  input  logic [15:0] write_data,

  output logic [7:0]  byte_a,
  output logic [7:0]  byte_b,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [15:0] sram_din,
  input  logic [15:0] sram_dout
);

  logic        read_a;
  logic [8:0]  address;
  logic [15:0] data;

  // Take the port 2k column straight from the connection bank register
  assign sram_addr = {address[8], read_a ? read_col_a : address[7:0]};

  // Load the bank inputs one cycle before each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      address <= 9'd0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_din <= 16'd0;
    end else begin
      sram_din <= write_data;
      case (phase)
        2'd1: begin
          read_a <= 1'b1;
          address <= {!half, address[7:0]};
          sram_men <= pass;
          sram_wen <= 1'b0;
          sram_ren <= pass;
        end
        2'd2: begin
          read_a <= 1'b0;
          address <= {!half, read_col_b};
          sram_men <= pass;
          sram_wen <= 1'b0;
          sram_ren <= pass;
        end
        default: begin
          read_a <= 1'b0;
          address <= {half, write_col};
          sram_men <= write;
          sram_wen <= write;
          sram_ren <= 1'b0;
        end
      endcase
    end
  end

  // Register the read data, holding port 2k one cycle longer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= 16'd0;
      byte_a <= 8'd0;
    end else begin
      data <= sram_dout;
      byte_a <= data[7:0];
    end
  end

  assign byte_b = data[15:8];

  // Check the access schedule
  assert property (@(posedge clk) disable iff (!rst_n) sram_wen |-> (phase == 2'd1));
  assert property (@(posedge clk) disable iff (!rst_n) read_a |-> (phase == 2'd2));

endmodule
