// The tile's stage of the response chain. Words from the east neighbour are registered once and
// always passed on first, and the tile's own words go out in the free cycles from a one-word
// buffer. A held read request is answered ahead of the window's records, which are queued once
// the phase loop has written the last channel.
module cbc_rsp_node #(
  parameter int CHANNELS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [31:0]               rsp_in_data,
  input  logic                      rsp_in_kind,
  input  logic [5:0]                rsp_in_index,
  input  logic                      rsp_in_valid,

  output logic [31:0]               rsp_out_data,
  output logic                      rsp_out_kind,
  output logic [5:0]                rsp_out_index,
  output logic                      rsp_out_valid,

  input  logic [2:0]                tile_index,
  input  logic                      read_valid,
  input  logic [2:0]                read_channel,
  input  logic [31:0]               read_data,
  output logic                      read_taken,

  input  logic                      loop_done,
  input  logic [CHANNELS-1:0][17:0] error,
  input  logic [CHANNELS-1:0][15:0] record_command
);

  localparam logic KIND_READ = 1'b0;
  localparam logic KIND_RECORD = 1'b1;
  localparam logic [2:0] LAST_CHANNEL = 3'(CHANNELS - 1);

  // Response chain register
  logic [31:0] pass_data;
  logic        pass_kind;
  logic [5:0]  pass_index;
  logic        pass_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_data <= '0;
      pass_kind <= 1'b0;
      pass_index <= '0;
      pass_valid <= 1'b0;
    end else begin
      pass_data <= rsp_in_data;
      pass_kind <= rsp_in_kind;
      pass_index <= rsp_in_index;
      pass_valid <= rsp_in_valid;
    end
  end

  // Record tables
  // The tables are padded to eight entries so that a 3-bit channel never reads past the end.
  logic [7:0][17:0] error_table;
  logic [7:0][15:0] command_table;

  always_comb begin
    error_table = '0;
    command_table = '0;
    error_table[CHANNELS-1:0] = error;
    command_table[CHANNELS-1:0] = record_command;
  end

  // Record queue
  logic               record_active;
  logic [2:0]         record_channel;
  logic signed [17:0] record_error;
  logic [15:0]        record_error_16;
  logic               record_taken;

  assign record_error = error_table[record_channel];

  always_comb begin
    if (&record_error[17:15] || !(|record_error[17:15])) begin
      record_error_16 = record_error[15:0];
    end else begin
      record_error_16 = {record_error[17], {15{!record_error[17]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_channel <= '0;
    end else if (loop_done) begin
      record_active <= 1'b1;
      record_channel <= '0;
    end else if (record_taken) begin
      record_active <= record_channel != LAST_CHANNEL;
      record_channel <= record_channel + 3'd1;
    end
  end

  // Own word buffer
  logic [31:0] own_data;
  logic        own_kind;
  logic [5:0]  own_index;
  logic        own_valid;
  logic        own_free;

  assign own_free = !own_valid || !pass_valid;
  assign read_taken = own_free && read_valid;
  assign record_taken = own_free && !read_valid && record_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_data <= '0;
      own_kind <= 1'b0;
      own_index <= '0;
      own_valid <= 1'b0;
    end else if (read_taken) begin
      own_data <= read_data;
      own_kind <= KIND_READ;
      own_index <= {tile_index, read_channel};
      own_valid <= 1'b1;
    end else if (record_taken) begin
      own_data <= {record_error_16, command_table[record_channel]};
      own_kind <= KIND_RECORD;
      own_index <= {tile_index, record_channel};
      own_valid <= 1'b1;
    end else if (own_free) begin
      own_valid <= 1'b0;
    end
  end

  // Passing words first
  assign rsp_out_data = pass_valid ? pass_data : own_data;
  assign rsp_out_kind = pass_valid ? pass_kind : own_kind;
  assign rsp_out_index = pass_valid ? pass_index : own_index;
  assign rsp_out_valid = pass_valid || own_valid;

endmodule
