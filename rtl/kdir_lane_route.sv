// Routes the two lanes' S2 operations to the tag banks and home cache, and their results back.
module kdir_lane_route
  import kdir_pkg::*;
(
  // S2 LANES
  input  logic [1:0]                 s2_valid,
  input  logic [1:0][3:0]            s2_target,
  input  logic [1:0][3:0]            s2_kind,
  input  logic [1:0]                 s2_corrected,
  input  logic [1:0][4:0]            s2_opcode,
  input  logic [1:0][LINE_BITS-1:0]  s2_line,
  input  logic [1:0][1:0]            s2_way,
  input  logic [1:0][5:0]            s2_op_entry,
  input  logic [1:0]                 s2_socket,
  input  logic [1:0][1:0]            s2_snooped,
  input  logic [1:0][NODE_BITS-1:0]  s2_ptr,
  input  logic [1:0]                 s2_last,
  input  logic [1:0][1:0]            s2_state,
  input  logic [1:0][10:0]           s2_value,

  // S3 VERDICTS
  input  logic [1:0]                 s3_commit_ok,
  input  logic [1:0][3:0]            s3_target,

  // TAG BANK OPERATIONS
  output logic [7:0]                 bank_valid,
  output logic [7:0][3:0]            bank_kind,
  output logic [7:0]                 bank_corrected,
  output logic [7:0][4:0]            bank_opcode,
  output logic [7:0][7:0]            bank_set,
  output logic [7:0][TAG_BITS-1:0]   bank_tag,
  output logic [7:0][1:0]            bank_way,
  output logic [7:0][5:0]            bank_entry,
  output logic [7:0]                 bank_socket,
  output logic [7:0][1:0]            bank_snooped,
  output logic [7:0][5:0]            bank_ptr,
  output logic [7:0]                 bank_last,
  output logic [7:0][1:0]            bank_state,
  output logic [7:0]                 bank_commit_ok,

  // HOME CACHE OPERATION
  output logic                       home_valid,
  output logic [1:0]                 home_kind,
  output logic [33:0]                home_line,
  output logic                       home_socket,
  output logic [10:0]                home_value,
  output logic                       home_commit_ok
);

  localparam logic [3:0] TARGET_HOME = 4'd8;

  logic home_lane;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic lane;
      lane                 = s2_valid[1] && s2_target[1] == 4'(bank);
      bank_valid[bank]     = (s2_valid[0] && s2_target[0] == 4'(bank)) || lane;
      bank_kind[bank]      = s2_kind[lane];
      bank_corrected[bank] = s2_corrected[lane];
      bank_opcode[bank]    = s2_opcode[lane];
      bank_set[bank]       = set_of(s2_line[lane]);
      bank_tag[bank]       = tag_of(s2_line[lane]);
      bank_way[bank]       = s2_way[lane];
      bank_entry[bank]     = s2_op_entry[lane];
      bank_socket[bank]    = s2_socket[lane];
      bank_snooped[bank]   = s2_snooped[lane];
      bank_ptr[bank]       = s2_ptr[lane];
      bank_last[bank]      = s2_last[lane];
      bank_state[bank]     = s2_state[lane];
      bank_commit_ok[bank] = (s3_target[0] == 4'(bank) && s3_commit_ok[0]) || (s3_target[1] == 4'(bank) && s3_commit_ok[1]);
    end
  end

  assign home_lane      = s2_valid[1] && s2_target[1] == TARGET_HOME;
  assign home_valid     = (s2_valid[0] && s2_target[0] == TARGET_HOME) || home_lane;
  assign home_kind      = s2_kind[home_lane][1:0];
  assign home_line      = s2_line[home_lane][33:0];
  assign home_socket    = s2_socket[home_lane];
  assign home_value     = s2_value[home_lane];
  assign home_commit_ok = (s3_target[0] == TARGET_HOME && s3_commit_ok[0]) || (s3_target[1] == TARGET_HOME && s3_commit_ok[1]);

endmodule
