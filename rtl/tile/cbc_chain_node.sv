// The tile's west edge. Every chain input is registered once here, the chain outputs are driven
// straight from that register, and the registered reset becomes the tile reset. Packet headers
// are decoded from the same register. A write is passed on in the next cycle together with its
// data word, and a read request is held until the response node takes the answer.
module cbc_chain_node (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        test_rst_n,
  output logic        tile_rst_n,

  input  logic [15:0] chain_in_sample,
  input  logic        chain_in_sample_valid,
  input  logic        chain_in_window_end,
  input  logic        chain_in_load,
  input  logic        chain_in_frame,
  input  logic [31:0] chain_in_packet,
  input  logic        chain_in_packet_valid,
  input  logic        chain_in_reset_n,
  input  logic [2:0]  chain_in_tile_index,

  output logic [15:0] chain_out_sample,
  output logic        chain_out_sample_valid,
  output logic        chain_out_window_end,
  output logic        chain_out_load,
  output logic        chain_out_frame,
  output logic [31:0] chain_out_packet,
  output logic        chain_out_packet_valid,
  output logic        chain_out_reset_n,
  output logic [2:0]  chain_out_tile_index,

  output logic [15:0] sample,
  output logic        sample_valid,
  output logic        window_end,
  output logic        frame,
  output logic [2:0]  tile_index,
  output logic        window_strobe,
  output logic        load_strobe,

  output logic        write_valid,
  output logic [2:0]  write_channel,
  output logic [3:0]  write_register,
  output logic [31:0] write_data,

  output logic        read_valid,
  output logic [2:0]  read_channel,
  output logic [3:0]  read_register,
  output logic        read_address_ok,
  input  logic        read_taken
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [3:0] TARGET_BROADCAST = 4'd15;

  logic        reset_n_q;
  logic [15:0] sample_q;
  logic        sample_valid_q;
  logic        window_end_q;
  logic        load_q;
  logic        frame_q;
  logic [31:0] packet_q;
  logic        packet_valid_q;
  logic [2:0]  tile_index_q;

  // Chain reset register
  // It has no reset of its own because it is the source of the tile reset.
  always_ff @(posedge clk) begin
    reset_n_q <= chain_in_reset_n;
  end

  assign tile_rst_n = test_mode ? test_rst_n : reset_n_q;

  // Chain register
  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      sample_q <= '0;
      sample_valid_q <= 1'b0;
      window_end_q <= 1'b0;
      load_q <= 1'b0;
      frame_q <= 1'b0;
      packet_q <= '0;
      packet_valid_q <= 1'b0;
      tile_index_q <= '0;
    end else begin
      sample_q <= chain_in_sample;
      sample_valid_q <= chain_in_sample_valid;
      window_end_q <= chain_in_window_end;
      load_q <= chain_in_load;
      frame_q <= chain_in_frame;
      packet_q <= chain_in_packet;
      packet_valid_q <= chain_in_packet_valid;
      tile_index_q <= chain_in_tile_index;
    end
  end

  assign chain_out_sample = sample_q;
  assign chain_out_sample_valid = sample_valid_q;
  assign chain_out_window_end = window_end_q;
  assign chain_out_load = load_q;
  assign chain_out_frame = frame_q;
  assign chain_out_packet = packet_q;
  assign chain_out_packet_valid = packet_valid_q;
  assign chain_out_reset_n = reset_n_q;
  assign chain_out_tile_index = tile_index_q + 3'd1;

  // Markers for the tile
  assign sample = sample_q;
  assign sample_valid = sample_valid_q;
  assign window_end = window_end_q;
  assign frame = frame_q;
  assign tile_index = tile_index_q;
  assign window_strobe = sample_valid_q && window_end_q;
  assign load_strobe = sample_valid_q && window_end_q && load_q;

  // Header fields
  logic       data_expected;
  logic       header_valid;
  logic [1:0] operation;
  logic [3:0] target;
  logic       address_ok;
  logic       for_this_tile;

  // The word after any write header is that write's data word, whatever its target, and must not
  // be decoded as a header here.
  assign header_valid = packet_valid_q && !data_expected;
  assign operation = packet_q[31:30];
  assign target = packet_q[29:26];
  assign address_ok = packet_q[15:7] == '0;
  assign for_this_tile = target == {1'b0, tile_index_q};

  // Write decoding
  logic write_pending;

  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      data_expected <= 1'b0;
      write_pending <= 1'b0;
      write_channel <= '0;
      write_register <= '0;
    end else begin
      data_expected <= header_valid && operation == OP_WRITE;
      write_pending <= header_valid && operation == OP_WRITE && address_ok
                       && (for_this_tile || target == TARGET_BROADCAST);
      if (header_valid) begin
        write_channel <= packet_q[6:4];
        write_register <= packet_q[3:0];
      end
    end
  end

  assign write_valid = write_pending && packet_valid_q;
  assign write_data = packet_q;

  // Read request, held until answered
  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      read_valid <= 1'b0;
      read_channel <= '0;
      read_register <= '0;
      read_address_ok <= 1'b0;
    end else if (header_valid && operation == OP_READ && for_this_tile) begin
      read_valid <= 1'b1;
      read_channel <= packet_q[6:4];
      read_register <= packet_q[3:0];
      read_address_ok <= address_ok;
    end else if (read_taken) begin
      read_valid <= 1'b0;
    end
  end

endmodule
