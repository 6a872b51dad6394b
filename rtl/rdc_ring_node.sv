// Register ring node: forwards the ring one byte late and decodes frames for its own address.
module rdc_ring_node #(
  parameter logic [5:0] NODE_ADDRESS = 6'h11
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic [7:0] reg_address,
  output logic [7:0] reg_write_data,
  output logic       reg_write,
  input  logic [7:0] reg_read_data
);

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ  = 2'b10;

  // FRAME ALIGNMENT
  // A node released from reset in the middle of a frame must not pass on its
  // tail, which the next node could take for a frame of its own. Nothing is
  // forwarded or decoded until the frame flag has been seen low.
  logic aligned;
  logic in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!ring_in_frame) begin
      aligned <= 1'b1;
    end
  end

  assign in_frame = ring_in_frame & aligned;

  // BYTE POSITION
  logic [1:0] byte_index;   // frame bytes already passed, saturating at 3
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
    end else if (!in_frame) begin
      byte_index <= 2'd0;
    end else if (byte_index != 2'd3) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  assign header_byte  = in_frame && byte_index == 2'd0;
  assign address_byte = in_frame && byte_index == 2'd1;
  assign data_byte    = in_frame && byte_index == 2'd2;

  // HEADER DECODE
  logic write_frame;
  logic read_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= 1'b0;
      read_frame  <= 1'b0;
    end else if (header_byte) begin
      write_frame <= ring_in_data[7:6] == COMMAND_WRITE && ring_in_data[5:0] == NODE_ADDRESS;
      read_frame  <= ring_in_data[7:6] == COMMAND_READ && ring_in_data[5:0] == NODE_ADDRESS;
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= 8'd0;
    end else if (address_byte) begin
      reg_address <= ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write      <= 1'b0;
      reg_write_data <= 8'd0;
    end else begin
      reg_write <= data_byte & write_frame;
      if (data_byte && write_frame) begin
        reg_write_data <= ring_in_data;
      end
    end
  end

  // FORWARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= in_frame;
      if (!aligned) begin
        ring_out_data <= 8'd0;
      end else if (data_byte && read_frame) begin
        ring_out_data <= reg_read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
