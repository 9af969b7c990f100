// Configuration unit: quantum writes, table reads and the response register.
module voq_config_resp
  import voq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // EVENT LANE
  input  logic                    event_accept,
  input  event_kind_t             ev_kind,
  input  logic [3:0]              ev_tag,
  input  logic [1:0]              ev_table,
  input  logic [9:0]              ev_index,
  input  logic [QUANTUM_BITS-1:0] ev_data,
  input  logic                    ev_error,

  // QUANTUM TABLE
  output logic                    quantum_write,
  output logic [6:0]              quantum_destination,
  output logic [QUANTUM_BITS-1:0] quantum_value,
  output logic [6:0]              quantum_read_destination,
  input  logic [QUANTUM_BITS-1:0] quantum_read,

  // DEFICIT AND HEAD READS, PSEUDO-VISIT IN V0
  output logic                    config_visit,
  output logic [VOQ_BITS-1:0]     config_voq,
  input  logic [DEFICIT_BITS-1:0] read_deficit,
  input  logic                    read_head_valid,
  input  logic [LENGTH_BITS-1:0]  read_head_length,
  input  logic [VOQS-1:0]         fresh,
  input  logic [VOQS-1:0]         outstanding,
  input  logic [VOQS-1:0]         empty_pending,
  input  logic [VOQS-1:0]         prepaid,
  input  logic                    result_clear,
  input  logic [VOQ_BITS-1:0]     result_voq,

  // ELIGIBILITY READ
  output logic                    eligibility_read,
  input  logic                    read_backlogged,
  input  logic                    read_credited,
  input  logic                    read_summary,

  // RESPONSE
  output logic                    response_valid,
  output logic [31:0]             response_data
);

  // REQUEST
  logic is_config;
  logic is_write;
  logic refused;

  assign is_config = event_accept && (ev_kind == EV_CFG_WRITE || ev_kind == EV_CFG_READ);
  assign is_write = ev_kind == EV_CFG_WRITE;
  assign refused = ev_error || (is_write && (ev_table != TABLE_QUANTUM || ev_data == '0));

  assign quantum_write = is_config && is_write && !refused;
  assign quantum_destination = ev_index[6:0];
  assign quantum_value = ev_data;

  assign config_visit = is_config && !is_write && !ev_error
                     && (ev_table == TABLE_DEFICIT || ev_table == TABLE_HEAD);
  assign config_voq = ev_index;
  assign eligibility_read = is_config && !is_write && !ev_error && ev_table == TABLE_ELIGIBILITY;

  // READ STAGE
  // Every request spends one cycle here, so responses leave in packet order.
  logic                    stage_valid;
  logic                    stage_write;
  logic                    stage_refused;
  logic [3:0]              stage_tag;
  logic [1:0]              stage_table;
  logic [VOQ_BITS-1:0]     stage_voq;
  logic [QUANTUM_BITS-1:0] stage_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_write <= 1'b0;
      stage_refused <= 1'b0;
      stage_tag <= '0;
      stage_table <= '0;
      stage_voq <= '0;
      stage_value <= '0;
    end else begin
      stage_valid <= is_config;
      stage_write <= is_write;
      stage_refused <= refused;
      stage_tag <= ev_tag;
      stage_table <= ev_table;
      stage_voq <= ev_index;
      stage_value <= ev_data;
    end
  end

  assign quantum_read_destination = stage_voq[6:0];

  // RESPONSE DATA
  // A visit in V2 that sent nothing clears its outstanding bit at the next
  // edge, so that bit is reported as already cleared.
  logic                    voq_fresh;
  logic                    voq_outstanding;
  logic                    voq_pending;
  logic                    voq_prepaid;
  logic [23:0]             table_data;

  assign voq_fresh = fresh[stage_voq];
  assign voq_outstanding = outstanding[stage_voq] && !(result_clear && result_voq == stage_voq);
  assign voq_pending = empty_pending[stage_voq];
  assign voq_prepaid = prepaid[stage_voq];

  always_comb begin
    table_data = '0;
    if (stage_write) begin
      table_data = {12'd0, stage_value};
    end else begin
      case (stage_table)
        TABLE_QUANTUM:     table_data = {12'd0, quantum_read};
        TABLE_DEFICIT:     table_data = {4'd0, voq_prepaid, voq_pending, voq_outstanding, voq_fresh, read_deficit};
        TABLE_HEAD:        table_data = {9'd0, read_head_valid, read_head_length};
        TABLE_ELIGIBILITY: table_data = {21'd0, read_summary, read_credited, read_backlogged};
      endcase
    end
    if (stage_refused) begin
      table_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= stage_valid;
      response_data <= {1'b1, stage_refused, stage_tag, stage_table, table_data};
    end
  end

endmodule
