module mre_member_filter (
  input  logic [115:0] members,
  input  logic         enable,
  input  logic [63:0]  local_ports,
  input  logic [63:0]  df_ports,
  output logic [3:0]   pass,
  output logic [3:0]   split_horizon,
  output logic [3:0]   non_df
);

  import mre_pkg::*;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [MEMBER_W-1:0] member;
      logic                valid;
      logic [5:0]          port;
      logic                is_local;
      logic                is_df;

      member = members[MEMBER_W*index +: MEMBER_W];
      valid = enable && member[MEMBER_VALID];
      port = member[MEMBER_PORT_LSB +: 6];
      is_local = local_ports[port];
      is_df = df_ports[port];
      pass[index] = valid && !is_local && (!member[MEMBER_MULTIHOMED] || is_df);
      split_horizon[index] = valid && is_local;
      non_df[index] = valid && !is_local && member[MEMBER_MULTIHOMED] && !is_df;
    end
  end

endmodule
