// =============================================================================
// fcd_tuple_gen.sv    Tuple generator for LT, LDPC and dense rows
// =============================================================================

module fcd_tuple_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic [8:0]  tg_k,
    output logic [5:0]  tg_s_rows,
    output logic [5:0]  tg_h_rows,
    output logic [8:0]  tg_l_cols,

    input  logic        tg_req_valid,
    output logic        tg_req_ready,
    input  logic [1:0]  tg_req_kind,
    input  logic [15:0] tg_req_index,

    output logic        tg_col_valid,
    input  logic        tg_col_ready,
    output logic [8:0]  tg_col,
    output logic        tg_col_last
);

    // =========================================================================
    // Code constants
    // =========================================================================

    localparam logic [1:0]  KIND_LT     = 2'd0;
    localparam logic [1:0]  KIND_LDPC   = 2'd1;
    localparam logic [1:0]  KIND_DENSE  = 2'd2;
    localparam logic [1:0]  KIND_COLUMN = 2'd3;

    localparam logic [5:0]  DENSE_ROWS  = 6'd10;
    localparam logic [8:0]  NONE        = 9'd511;

    localparam logic [15:0] THRESHOLD_1 = 16'd1966;
    localparam logic [15:0] THRESHOLD_2 = 16'd33423;
    localparam logic [15:0] THRESHOLD_3 = 16'd43909;
    localparam logic [15:0] THRESHOLD_4 = 16'd49807;
    localparam logic [15:0] THRESHOLD_5 = 16'd54395;
    localparam logic [15:0] THRESHOLD_6 = 16'd57672;

    function automatic logic [31:0] hash_round(input logic [31:0] state, input logic [15:0] constant);
        logic [15:0] u;
        logic [15:0] v;
        logic [15:0] mix;
        u = state[31:16];
        v = state[15:0];
        mix = ({u[14:0], u[15]} & {u[7:0], u[15:8]}) ^ {u[13:0], u[15:14]};
        return {v ^ mix ^ constant, u};
    endfunction

    function automatic logic [6:0] systematic_index(input logic [8:0] k);
        logic [6:0] value;
        case (k)
            9'd3:    value = 7'd12;
            9'd4:    value = 7'd6;
            9'd6:    value = 7'd25;
            9'd7:    value = 7'd12;
            9'd8:    value = 7'd42;
            9'd9:    value = 7'd4;
            9'd10:   value = 7'd4;
            9'd11:   value = 7'd5;
            9'd12:   value = 7'd34;
            9'd13:   value = 7'd4;
            9'd15:   value = 7'd9;
            9'd16:   value = 7'd6;
            9'd17:   value = 7'd6;
            9'd18:   value = 7'd5;
            9'd19:   value = 7'd2;
            9'd20:   value = 7'd4;
            9'd21:   value = 7'd2;
            9'd22:   value = 7'd1;
            9'd23:   value = 7'd5;
            9'd24:   value = 7'd7;
            9'd28:   value = 7'd3;
            9'd29:   value = 7'd6;
            9'd31:   value = 7'd3;
            9'd33:   value = 7'd7;
            9'd34:   value = 7'd3;
            9'd35:   value = 7'd4;
            9'd36:   value = 7'd11;
            9'd37:   value = 7'd9;
            9'd38:   value = 7'd1;
            9'd39:   value = 7'd3;
            9'd40:   value = 7'd8;
            9'd41:   value = 7'd2;
            9'd42:   value = 7'd13;
            9'd43:   value = 7'd4;
            9'd44:   value = 7'd1;
            9'd45:   value = 7'd2;
            9'd46:   value = 7'd3;
            9'd47:   value = 7'd3;
            9'd48:   value = 7'd4;
            9'd50:   value = 7'd6;
            9'd51:   value = 7'd6;
            9'd52:   value = 7'd9;
            9'd54:   value = 7'd2;
            9'd56:   value = 7'd4;
            9'd57:   value = 7'd2;
            9'd58:   value = 7'd3;
            9'd60:   value = 7'd2;
            9'd61:   value = 7'd4;
            9'd63:   value = 7'd22;
            9'd64:   value = 7'd13;
            9'd67:   value = 7'd10;
            9'd68:   value = 7'd1;
            9'd69:   value = 7'd4;
            9'd71:   value = 7'd4;
            9'd72:   value = 7'd11;
            9'd74:   value = 7'd13;
            9'd77:   value = 7'd2;
            9'd79:   value = 7'd2;
            9'd80:   value = 7'd13;
            9'd81:   value = 7'd9;
            9'd82:   value = 7'd14;
            9'd84:   value = 7'd3;
            9'd85:   value = 7'd6;
            9'd87:   value = 7'd2;
            9'd88:   value = 7'd8;
            9'd89:   value = 7'd2;
            9'd90:   value = 7'd10;
            9'd91:   value = 7'd2;
            9'd92:   value = 7'd2;
            9'd93:   value = 7'd6;
            9'd94:   value = 7'd4;
            9'd95:   value = 7'd4;
            9'd96:   value = 7'd11;
            9'd97:   value = 7'd12;
            9'd98:   value = 7'd2;
            9'd100:  value = 7'd2;
            9'd101:  value = 7'd4;
            9'd102:  value = 7'd2;
            9'd103:  value = 7'd1;
            9'd104:  value = 7'd8;
            9'd105:  value = 7'd6;
            9'd106:  value = 7'd2;
            9'd107:  value = 7'd4;
            9'd110:  value = 7'd1;
            9'd111:  value = 7'd2;
            9'd112:  value = 7'd4;
            9'd113:  value = 7'd8;
            9'd114:  value = 7'd12;
            9'd115:  value = 7'd4;
            9'd116:  value = 7'd2;
            9'd117:  value = 7'd10;
            9'd119:  value = 7'd2;
            9'd120:  value = 7'd13;
            9'd121:  value = 7'd4;
            9'd122:  value = 7'd1;
            9'd123:  value = 7'd4;
            9'd124:  value = 7'd17;
            9'd125:  value = 7'd17;
            9'd126:  value = 7'd4;
            9'd127:  value = 7'd23;
            9'd128:  value = 7'd1;
            9'd129:  value = 7'd6;
            9'd130:  value = 7'd2;
            9'd131:  value = 7'd7;
            9'd132:  value = 7'd4;
            9'd133:  value = 7'd18;
            9'd134:  value = 7'd4;
            9'd135:  value = 7'd4;
            9'd136:  value = 7'd5;
            9'd137:  value = 7'd1;
            9'd138:  value = 7'd1;
            9'd139:  value = 7'd4;
            9'd140:  value = 7'd1;
            9'd141:  value = 7'd4;
            9'd142:  value = 7'd6;
            9'd143:  value = 7'd4;
            9'd144:  value = 7'd1;
            9'd145:  value = 7'd5;
            9'd146:  value = 7'd2;
            9'd147:  value = 7'd4;
            9'd148:  value = 7'd4;
            9'd150:  value = 7'd31;
            9'd151:  value = 7'd4;
            9'd152:  value = 7'd4;
            9'd153:  value = 7'd8;
            9'd154:  value = 7'd20;
            9'd155:  value = 7'd21;
            9'd156:  value = 7'd2;
            9'd157:  value = 7'd15;
            9'd158:  value = 7'd8;
            9'd159:  value = 7'd2;
            9'd160:  value = 7'd5;
            9'd161:  value = 7'd5;
            9'd162:  value = 7'd2;
            9'd163:  value = 7'd5;
            9'd164:  value = 7'd4;
            9'd165:  value = 7'd4;
            9'd166:  value = 7'd5;
            9'd167:  value = 7'd5;
            9'd168:  value = 7'd11;
            9'd169:  value = 7'd4;
            9'd170:  value = 7'd6;
            9'd171:  value = 7'd4;
            9'd173:  value = 7'd2;
            9'd174:  value = 7'd6;
            9'd175:  value = 7'd6;
            9'd176:  value = 7'd6;
            9'd177:  value = 7'd6;
            9'd178:  value = 7'd3;
            9'd179:  value = 7'd2;
            9'd180:  value = 7'd5;
            9'd181:  value = 7'd1;
            9'd182:  value = 7'd3;
            9'd183:  value = 7'd2;
            9'd185:  value = 7'd2;
            9'd186:  value = 7'd4;
            9'd188:  value = 7'd1;
            9'd189:  value = 7'd2;
            9'd191:  value = 7'd2;
            9'd194:  value = 7'd3;
            9'd195:  value = 7'd1;
            9'd196:  value = 7'd11;
            9'd197:  value = 7'd6;
            9'd198:  value = 7'd1;
            9'd199:  value = 7'd10;
            9'd200:  value = 7'd2;
            9'd201:  value = 7'd10;
            9'd202:  value = 7'd2;
            9'd203:  value = 7'd8;
            9'd204:  value = 7'd12;
            9'd205:  value = 7'd6;
            9'd207:  value = 7'd6;
            9'd208:  value = 7'd4;
            9'd209:  value = 7'd1;
            9'd210:  value = 7'd17;
            9'd212:  value = 7'd2;
            9'd213:  value = 7'd5;
            9'd214:  value = 7'd2;
            9'd215:  value = 7'd11;
            9'd216:  value = 7'd6;
            9'd217:  value = 7'd18;
            9'd218:  value = 7'd10;
            9'd219:  value = 7'd4;
            9'd221:  value = 7'd40;
            9'd222:  value = 7'd6;
            9'd223:  value = 7'd11;
            9'd224:  value = 7'd8;
            9'd225:  value = 7'd34;
            9'd226:  value = 7'd6;
            9'd227:  value = 7'd2;
            9'd228:  value = 7'd2;
            9'd229:  value = 7'd6;
            9'd230:  value = 7'd2;
            9'd232:  value = 7'd2;
            9'd233:  value = 7'd4;
            9'd234:  value = 7'd1;
            9'd235:  value = 7'd14;
            9'd237:  value = 7'd3;
            9'd238:  value = 7'd1;
            9'd239:  value = 7'd21;
            9'd240:  value = 7'd2;
            9'd242:  value = 7'd10;
            9'd243:  value = 7'd1;
            9'd244:  value = 7'd10;
            9'd245:  value = 7'd8;
            9'd246:  value = 7'd6;
            9'd247:  value = 7'd3;
            9'd248:  value = 7'd10;
            9'd249:  value = 7'd6;
            9'd251:  value = 7'd2;
            9'd252:  value = 7'd18;
            9'd253:  value = 7'd34;
            9'd254:  value = 7'd15;
            9'd255:  value = 7'd13;
            9'd257:  value = 7'd5;
            9'd258:  value = 7'd1;
            9'd259:  value = 7'd20;
            9'd260:  value = 7'd6;
            9'd261:  value = 7'd11;
            9'd262:  value = 7'd1;
            9'd264:  value = 7'd10;
            9'd265:  value = 7'd6;
            9'd266:  value = 7'd6;
            9'd267:  value = 7'd6;
            9'd268:  value = 7'd7;
            9'd269:  value = 7'd2;
            9'd270:  value = 7'd10;
            9'd271:  value = 7'd2;
            9'd272:  value = 7'd20;
            9'd273:  value = 7'd2;
            9'd274:  value = 7'd16;
            9'd275:  value = 7'd21;
            9'd276:  value = 7'd2;
            9'd277:  value = 7'd20;
            9'd278:  value = 7'd13;
            9'd279:  value = 7'd25;
            9'd280:  value = 7'd17;
            9'd281:  value = 7'd2;
            9'd282:  value = 7'd8;
            9'd283:  value = 7'd1;
            9'd284:  value = 7'd21;
            9'd285:  value = 7'd34;
            9'd286:  value = 7'd15;
            9'd287:  value = 7'd8;
            9'd288:  value = 7'd2;
            9'd289:  value = 7'd8;
            9'd290:  value = 7'd5;
            9'd291:  value = 7'd34;
            9'd292:  value = 7'd39;
            9'd294:  value = 7'd14;
            9'd295:  value = 7'd14;
            9'd296:  value = 7'd2;
            9'd297:  value = 7'd8;
            9'd299:  value = 7'd10;
            9'd300:  value = 7'd14;
            9'd301:  value = 7'd25;
            9'd303:  value = 7'd22;
            9'd304:  value = 7'd1;
            9'd305:  value = 7'd12;
            9'd306:  value = 7'd17;
            9'd307:  value = 7'd1;
            9'd308:  value = 7'd35;
            9'd309:  value = 7'd2;
            9'd310:  value = 7'd26;
            9'd311:  value = 7'd33;
            9'd313:  value = 7'd2;
            9'd314:  value = 7'd11;
            9'd315:  value = 7'd77;
            9'd316:  value = 7'd13;
            9'd317:  value = 7'd17;
            9'd318:  value = 7'd27;
            9'd319:  value = 7'd2;
            9'd320:  value = 7'd38;
            default: value = 7'd0;
        endcase
        return value;
    endfunction

    // =========================================================================
    // Block constants, registered from tg_k
    // =========================================================================

    logic [8:0]  k_value;
    logic        wide_ldpc;
    logic [4:0]  ldpc_mask;
    logic [3:0]  ldpc_blocks;
    logic [8:0]  span_dense;
    logic [8:0]  l_minus [1:6];
    logic [6:0]  key_source;

    // The probe limits follow a cycle after the other constants, from the
    // registered K, since no row is drawn that early in a block.

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_value     <= 9'd0;
            wide_ldpc   <= 1'b0;
            ldpc_mask   <= 5'h0F;
            ldpc_blocks <= 4'd0;
            span_dense  <= 9'd16;
            tg_s_rows   <= 6'd16;
            tg_h_rows   <= DENSE_ROWS;
            tg_l_cols   <= 9'd26;
            key_source  <= 7'd0;
            for (int i = 1; i <= 6; i++) begin
                l_minus[i] <= 9'd26 - 9'(i);
            end
        end else begin
            k_value     <= tg_k;
            wide_ldpc   <= (tg_k > 9'd128);
            ldpc_mask   <= (tg_k > 9'd128) ? 5'h1F : 5'h0F;
            ldpc_blocks <= (tg_k > 9'd128) ? 4'((tg_k + 9'd31) >> 5) : 4'((tg_k + 9'd15) >> 4);
            span_dense  <= tg_k + ((tg_k > 9'd128) ? 9'd32 : 9'd16);
            tg_s_rows   <= (tg_k > 9'd128) ? 6'd32 : 6'd16;
            tg_h_rows   <= DENSE_ROWS;
            tg_l_cols   <= tg_k + ((tg_k > 9'd128) ? 9'd42 : 9'd26);
            key_source  <= systematic_index(tg_k);
            for (int i = 1; i <= 6; i++) begin
                l_minus[i] <= k_value + (wide_ldpc ? 9'd42 : 9'd26) - 9'(i);
            end
        end
    end

    // =========================================================================
    // Pipeline clock
    // =========================================================================

    // Every stage moves together, bubbles included, so the issue stage can rely
    // on draw 0 of an LT row sitting in the third hash stage when draw 4 is due.
    logic advance;
    logic pipe_clk;

    assign advance = ~tg_col_valid | tg_col_ready;

    fcd_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_mode),
        .gated_clk   (pipe_clk)
    );

    // =========================================================================
    // Request buffer
    // =========================================================================

    logic        request_valid;
    logic [1:0]  request_kind;
    logic [15:0] request_index;
    logic        take;

    assign tg_req_ready = ~request_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (tg_req_valid & ~request_valid) begin
            request_valid <= 1'b1;
        end else if (take) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (tg_req_valid & ~request_valid) begin
            request_kind  <= tg_req_kind;
            request_index <= tg_req_index;
        end
    end

    // =========================================================================
    // Issue stage
    // =========================================================================

    logic        job_active;
    logic [1:0]  job_kind;
    logic [15:0] job_index;
    logic [6:0]  job_key;
    logic [5:0]  job_step;
    logic [3:0]  job_block;
    logic [1:0]  job_select;
    logic [13:0] dense_low;
    logic [13:0] dense_high;
    logic        job_finished;
    logic        lt_more;
    logic [5:0]  row_thermometer;
    logic [5:0]  h3_thermometer;

    // A slot is a hash draw (LT, dense), an LDPC member, or a column given
    // directly in the aux field. Dense draws also carry their segment start there.
    logic        r0_valid;
    logic [1:0]  r0_kind;
    logic [31:0] r0_state;
    logic [2:0]  r0_draw;
    logic        r0_first;
    logic [3:0]  r0_length;
    logic [8:0]  r0_aux;
    logic        r0_direct;
    logic        r0_ldpc;
    logic        r0_subtract;
    logic [4:0]  r0_base;
    logic [3:0]  r0_block;
    logic [1:0]  r0_select;
    logic        r0_last;
    logic        r0_drop;

    // An LT row goes on past draw 3 only while its degree is larger than the draw
    always_comb begin
        case (job_step)
            6'd4:    lt_more = h3_thermometer[3];
            6'd5:    lt_more = row_thermometer[4];
            6'd6:    lt_more = row_thermometer[5];
            default: lt_more = 1'b0;
        endcase
    end

    assign job_finished = ~job_active | (job_kind == KIND_LT & job_step >= 6'd4 & ~lt_more);
    assign take = advance & job_finished & request_valid;

    // First slot of a request, taken straight from the buffer
    logic        first_source;
    logic        first_ldpc_row;
    logic        first_dense_row;
    logic        first_column_source;
    logic        first_column_identity;
    logic [3:0]  first_block;

    assign first_source          = (request_index < {7'd0, k_value});
    assign first_ldpc_row        = (request_index < {10'd0, tg_s_rows});
    assign first_dense_row       = (request_index < {10'd0, DENSE_ROWS});
    assign first_column_source   = (request_index[15:9] == 7'd0) & (request_index[8:0] < k_value);
    assign first_column_identity = (request_index[15:9] == 7'd0) & (request_index[8:0] < span_dense);
    assign first_block           = wide_ldpc ? request_index[8:5] : request_index[7:4];

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            r0_valid   <= 1'b0;
        end else if (job_finished) begin
            r0_valid <= request_valid;
            if (!request_valid) begin
                job_active <= 1'b0;
            end else begin
                case (request_kind)
                    KIND_LT:     job_active <= 1'b1;
                    KIND_LDPC:   job_active <= first_ldpc_row;
                    KIND_DENSE:  job_active <= first_dense_row;
                    default:     job_active <= first_column_source;
                endcase
            end
        end else begin
            r0_valid <= 1'b1;
            case (job_kind)
                KIND_LT:     job_active <= (job_step != 6'd6);
                KIND_LDPC:   job_active <= (job_select != 2'd3);
                KIND_DENSE:  job_active <= (job_step != 6'd32);
                default:     job_active <= (job_select != 2'd2);
            endcase
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (job_finished) begin

            // New request
            job_kind    <= request_kind;
            job_index   <= request_index;
            job_key     <= first_source ? key_source : 7'd0;
            job_step    <= 6'd1;
            job_block   <= (request_kind == KIND_COLUMN) ? first_block : 4'd0;
            job_select  <= 2'd1;
            dense_low   <= {5'd0, span_dense};
            dense_high  <= {4'd0, span_dense, 1'b0};
            r0_kind     <= request_kind;
            r0_draw     <= 3'd0;
            r0_first    <= 1'b1;
            r0_subtract <= (request_kind == KIND_LDPC);
            r0_base     <= request_index[4:0] & ldpc_mask;
            r0_block    <= (request_kind == KIND_COLUMN) ? first_block : 4'd0;
            r0_select   <= 2'd0;
            r0_length   <= span_dense[8:5];
            case (request_kind)
                KIND_LT: begin
                    r0_state  <= {request_index, 1'b0, 2'b00, first_source ? key_source : 7'd0, 6'd0};
                    r0_aux    <= 9'd0;
                    r0_direct <= 1'b0;
                    r0_ldpc   <= 1'b0;
                    r0_last   <= 1'b0;
                    r0_drop   <= 1'b0;
                end
                KIND_LDPC: begin
                    r0_state  <= {request_index, 16'd0};
                    r0_aux    <= NONE;
                    r0_direct <= ~first_ldpc_row;
                    r0_ldpc   <= first_ldpc_row;
                    r0_last   <= ~first_ldpc_row;
                    r0_drop   <= 1'b0;
                end
                KIND_DENSE: begin
                    r0_state  <= {request_index, 1'b1, 9'd0, 6'd0};
                    r0_aux    <= first_dense_row ? 9'd0 : NONE;
                    r0_direct <= ~first_dense_row;
                    r0_ldpc   <= 1'b0;
                    r0_last   <= ~first_dense_row;
                    r0_drop   <= first_dense_row & (span_dense[8:5] == 4'd0);
                end
                default: begin
                    r0_state  <= {request_index, 16'd0};
                    r0_aux    <= first_column_identity ? request_index[8:0] - k_value : NONE;
                    r0_direct <= ~first_column_source;
                    r0_ldpc   <= first_column_source;
                    r0_last   <= ~first_column_source;
                    r0_drop   <= 1'b0;
                end
            endcase
        end else begin

            // Next slot of the running request
            r0_kind  <= job_kind;
            r0_first <= 1'b0;
            r0_drop  <= 1'b0;
            r0_ldpc  <= 1'b0;
            r0_last  <= 1'b0;
            case (job_kind)
                KIND_LT: begin
                    r0_state  <= {job_index, 1'b0, 2'b00, job_key, job_step};
                    r0_draw   <= job_step[2:0];
                    r0_aux    <= 9'd0;
                    r0_direct <= 1'b0;
                    job_step  <= job_step + 6'd1;
                end
                KIND_LDPC: begin
                    r0_aux    <= k_value + {3'd0, job_index[5:0]};
                    r0_direct <= (job_select == 2'd3);
                    r0_ldpc   <= (job_select != 2'd3);
                    r0_block  <= job_block;
                    r0_select <= job_select;
                    r0_last   <= (job_select == 2'd3);
                    if (job_select == 2'd2) begin
                        job_select <= (job_block + 4'd1 == ldpc_blocks) ? 2'd3 : 2'd0;
                        job_block  <= job_block + 4'd1;
                    end else begin
                        job_select <= job_select + 2'd1;
                    end
                end
                KIND_DENSE: begin
                    r0_state   <= {job_index, 1'b1, 9'd0, job_step};
                    r0_length  <= 4'(dense_high[13:5] - dense_low[13:5]);
                    r0_aux     <= (job_step == 6'd32) ? span_dense + {3'd0, job_index[5:0]} : dense_low[13:5];
                    r0_direct  <= (job_step == 6'd32);
                    r0_last    <= (job_step == 6'd32);
                    r0_drop    <= (job_step != 6'd32) & (dense_high[13:5] == dense_low[13:5]);
                    dense_low  <= dense_high;
                    dense_high <= dense_high + {5'd0, span_dense};
                    job_step   <= job_step + 6'd1;
                end
                default: begin
                    r0_ldpc   <= 1'b1;
                    r0_direct <= 1'b0;
                    r0_select <= job_select;
                    r0_last   <= (job_select == 2'd2);
                    job_select <= job_select + 2'd1;
                end
            endcase
        end
    end

    // =========================================================================
    // Hash stages, three rounds each
    // =========================================================================

    logic        h1_valid;
    logic        h2_valid;
    logic        h3_valid;
    logic [1:0]  h1_kind;
    logic [1:0]  h2_kind;
    logic [1:0]  h3_kind;
    logic [31:0] h1_state;
    logic [31:0] h2_state;
    logic [15:0] h3_word;
    logic [2:0]  h1_draw;
    logic [2:0]  h2_draw;
    logic [2:0]  h3_draw;
    logic        h1_first;
    logic        h2_first;
    logic        h3_first;
    logic [3:0]  h1_length;
    logic [3:0]  h2_length;
    logic [3:0]  h3_length;
    logic [8:0]  h1_aux;
    logic [8:0]  h2_aux;
    logic [8:0]  h3_aux;
    logic        h1_direct;
    logic        h2_direct;
    logic        h3_direct;
    logic        h1_last;
    logic        h2_last;
    logic        h3_last;
    logic        h1_drop;
    logic        h2_drop;
    logic        h3_drop;
    logic        h1_ldpc;
    logic        h2_member;
    logic        h3_member;

    logic [31:0] round_1;
    logic [31:0] round_2;
    logic [31:0] round_3;
    logic [31:0] round_4;
    logic [31:0] round_5;
    logic [31:0] round_6;
    logic [31:0] round_7;
    logic [31:0] round_8;
    logic [31:0] round_9;

    assign round_1 = hash_round(r0_state, 16'h9E37);
    assign round_2 = hash_round(round_1,  16'h79B9);
    assign round_3 = hash_round(round_2,  16'h7F4A);
    assign round_4 = hash_round(h1_state, 16'h7C15);
    assign round_5 = hash_round(round_4,  16'hF39C);
    assign round_6 = hash_round(round_5,  16'hC060);
    assign round_7 = hash_round(h2_state, 16'h5CED);
    assign round_8 = hash_round(round_7,  16'hC834);
    assign round_9 = hash_round(round_8,  16'h1082);

    // The degree word is the u half after round 8, so it is compared beside round 9
    logic [5:0]  thermometer;

    assign thermometer[0] = (round_8[31:16] >= THRESHOLD_1);
    assign thermometer[1] = (round_8[31:16] >= THRESHOLD_2);
    assign thermometer[2] = (round_8[31:16] >= THRESHOLD_3);
    assign thermometer[3] = (round_8[31:16] >= THRESHOLD_4);
    assign thermometer[4] = (round_8[31:16] >= THRESHOLD_5);
    assign thermometer[5] = (round_8[31:16] >= THRESHOLD_6);

    // LDPC member of a column or of a row block: three values, sorted, one picked
    logic [4:0]  step;
    logic [4:0]  step_3;
    logic [4:0]  h1_value [3];
    logic        h1_subtract;
    logic [3:0]  h1_block;
    logic [1:0]  h1_select;
    logic        less_01;
    logic        less_02;
    logic        less_12;
    logic [1:0]  rank [3];
    logic [4:0]  chosen;
    logic [8:0]  member;

    assign step   = {r0_block, 1'b1} & ldpc_mask;
    assign step_3 = (step + {step[3:0], 1'b0}) & ldpc_mask;

    assign less_01 = (h1_value[0] < h1_value[1]);
    assign less_02 = (h1_value[0] < h1_value[2]);
    assign less_12 = (h1_value[1] < h1_value[2]);

    always_comb begin
        rank[0] = {1'b0, ~less_01} + {1'b0, ~less_02};
        rank[1] = {1'b0, less_01} + {1'b0, ~less_12};
        rank[2] = {1'b0, less_02} + {1'b0, less_12};
        if (rank[0] == h1_select) begin
            chosen = h1_value[0];
        end else if (rank[1] == h1_select) begin
            chosen = h1_value[1];
        end else begin
            chosen = h1_value[2];
        end
        if (!h1_subtract) begin
            member = {4'd0, chosen};
        end else if (wide_ldpc) begin
            member = {h1_block, chosen};
        end else begin
            member = {1'b0, h1_block, chosen[3:0]};
        end
    end

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
            h3_valid <= 1'b0;
        end else begin
            h1_valid <= r0_valid;
            h2_valid <= h1_valid;
            h3_valid <= h2_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin

        // Stage 1
        h1_kind     <= r0_kind;
        h1_state    <= round_3;
        h1_draw     <= r0_draw;
        h1_first    <= r0_first;
        h1_length   <= r0_length;
        h1_aux      <= r0_aux;
        h1_direct   <= r0_direct;
        h1_last     <= r0_last;
        h1_drop     <= r0_drop;
        h1_ldpc     <= r0_ldpc;
        h1_subtract <= r0_subtract;
        h1_block    <= r0_block;
        h1_select   <= r0_select;
        h1_value[0] <= r0_base;
        h1_value[1] <= (r0_subtract ? r0_base - step : r0_base + step) & ldpc_mask;
        h1_value[2] <= (r0_subtract ? r0_base - step_3 : r0_base + step_3) & ldpc_mask;

        // Stage 2
        h2_kind     <= h1_kind;
        h2_state    <= round_6;
        h2_draw     <= h1_draw;
        h2_first    <= h1_first;
        h2_length   <= h1_length;
        h2_aux      <= h1_ldpc ? member : h1_aux;
        h2_direct   <= h1_direct | h1_ldpc;
        h2_last     <= h1_last;
        h2_drop     <= h1_drop;
        h2_member   <= h1_ldpc & h1_subtract;

        // Stage 3
        h3_kind        <= h2_kind;
        h3_word        <= round_9[31:16];
        h3_thermometer <= thermometer;
        h3_draw        <= h2_draw;
        h3_first       <= h2_first;
        h3_length      <= h2_length;
        h3_aux         <= h2_aux;
        h3_direct      <= h2_direct;
        h3_last        <= h2_last;
        h3_drop        <= h2_drop;
        h3_member      <= h2_member;
    end

    // Degree of the LT row in flight, kept from its draw 0
    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_thermometer <= 6'd0;
        end else if (h3_valid & h3_first & (h3_kind == KIND_LT)) begin
            row_thermometer <= h3_thermometer;
        end
    end

    // =========================================================================
    // Scaling multiplier, carry-save then carry-propagate
    // =========================================================================

    logic [8:0]  span;
    logic [5:0]  degree_now;
    logic [7:0]  draw_kept;
    logic        lt_drop;
    logic        lt_last;
    logic [24:0] partial [9];
    logic [24:0] sum_a;
    logic [24:0] carry_a;
    logic [24:0] sum_b;
    logic [24:0] carry_b;
    logic [24:0] sum_c;
    logic [24:0] carry_c;
    logic [24:0] sum_d;
    logic [24:0] carry_d;
    logic [24:0] sum_e;
    logic [24:0] carry_e;
    logic [24:0] sum_f;
    logic [24:0] carry_f;
    logic [24:0] sum_g;
    logic [24:0] carry_g;

    function automatic logic [24:0] majority(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
        return {(a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]), 1'b0};
    endfunction

    assign span = (h3_kind == KIND_LT) ? tg_l_cols : {5'd0, h3_length};

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            partial[i] = span[i] ? (25'(h3_word) << i) : 25'd0;
        end
    end

    assign sum_a   = partial[0] ^ partial[1] ^ partial[2];
    assign carry_a = majority(partial[0], partial[1], partial[2]);
    assign sum_b   = partial[3] ^ partial[4] ^ partial[5];
    assign carry_b = majority(partial[3], partial[4], partial[5]);
    assign sum_c   = partial[6] ^ partial[7] ^ partial[8];
    assign carry_c = majority(partial[6], partial[7], partial[8]);
    assign sum_d   = sum_a ^ carry_a ^ sum_b;
    assign carry_d = majority(sum_a, carry_a, sum_b);
    assign sum_e   = carry_b ^ sum_c ^ carry_c;
    assign carry_e = majority(carry_b, sum_c, carry_c);
    assign sum_f   = sum_d ^ carry_d ^ sum_e;
    assign carry_f = majority(sum_d, carry_d, sum_e);
    assign sum_g   = sum_f ^ carry_f ^ carry_e;
    assign carry_g = majority(sum_f, carry_f, carry_e);

    // Draws at or past the degree are dropped, the draw below the degree is last
    assign degree_now = h3_first ? h3_thermometer : row_thermometer;
    assign draw_kept  = {1'b0, degree_now, 1'b1};
    assign lt_drop    = ~draw_kept[h3_draw];
    assign lt_last    = draw_kept[h3_draw] & ~draw_kept[3'(h3_draw + 3'd1)];

    logic        m1_valid;
    logic        m2_valid;
    logic [24:0] m1_sum;
    logic [24:0] m1_carry;
    logic [2:0]  m1_draw;
    logic [2:0]  m2_draw;
    logic        m1_probe;
    logic        m2_probe;
    logic [8:0]  m1_aux;
    logic [8:0]  m2_aux;
    logic        m1_direct;
    logic        m2_direct;
    logic        m1_last;
    logic        m2_last;
    logic        m1_drop;
    logic        m2_drop;
    logic [8:0]  m2_scaled;
    logic [24:0] product;

    assign product = m1_sum + m1_carry;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
        end else begin
            m1_valid <= h3_valid;
            m2_valid <= m1_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin

        // Stage 4
        m1_sum    <= sum_g;
        m1_carry  <= carry_g;
        m1_draw   <= h3_draw;
        m1_probe  <= (h3_kind == KIND_LT);
        m1_aux    <= h3_aux;
        m1_direct <= h3_direct;
        if (h3_kind == KIND_LT) begin
            m1_last <= lt_last;
            m1_drop <= lt_drop;
        end else if (h3_member) begin
            m1_last <= 1'b0;
            m1_drop <= (h3_aux >= k_value);
        end else begin
            m1_last <= h3_last;
            m1_drop <= h3_drop;
        end

        // Stage 5
        m2_scaled <= product[24:16];
        m2_draw   <= m1_draw;
        m2_probe  <= m1_probe;
        m2_aux    <= m1_aux;
        m2_direct <= m1_direct;
        m2_last   <= m1_last;
        m2_drop   <= m1_drop;
    end

    // =========================================================================
    // Probe candidates
    // =========================================================================

    logic        p_valid;
    logic [8:0]  p_candidate [7];
    logic [2:0]  p_draw;
    logic [5:0]  p_earlier;
    logic        p_probe;
    logic        p_direct;
    logic [8:0]  p_aux;
    logic        p_last;
    logic        p_drop;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= m2_valid;
        end
    end

    always_ff @(posedge pipe_clk) begin
        p_candidate[0] <= m2_scaled + m2_aux;
        for (int i = 1; i < 7; i++) begin
            if (m2_scaled >= l_minus[i]) begin
                p_candidate[i] <= m2_scaled - l_minus[i];
            end else begin
                p_candidate[i] <= m2_scaled + 9'(i);
            end
        end
        p_draw   <= m2_draw;
        for (int m = 0; m < 6; m++) begin
            p_earlier[m] <= 3'(m) < m2_draw;
        end
        p_probe  <= m2_probe;
        p_direct <= m2_direct;
        p_aux    <= m2_aux;
        p_last   <= m2_last;
        p_drop   <= m2_drop;
    end

    // =========================================================================
    // Distinct-column check and output
    // =========================================================================

    // The first candidate not yet taken by an earlier draw of the row wins.
    // Taken entries at or above the draw number belong to an older row. The
    // entries below it come as a mask registered with the draw.
    logic [8:0]  taken [6];
    logic [6:0]  busy;
    logic [8:0]  free_column;

    always_comb begin
        for (int i = 0; i < 7; i++) begin
            busy[i] = 1'b0;
            for (int m = 0; m < 6; m++) begin
                if (p_earlier[m] && (p_candidate[i] == taken[m])) begin
                    busy[i] = 1'b1;
                end
            end
        end
        free_column = p_candidate[6];
        for (int i = 5; i >= 0; i--) begin
            if (!busy[i]) begin
                free_column = p_candidate[i];
            end
        end
    end

    always_ff @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            tg_col_valid <= 1'b0;
            tg_col_last  <= 1'b0;
        end else begin
            tg_col_valid <= p_valid & ~p_drop;
            tg_col_last  <= p_last;
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (p_direct) begin
            tg_col <= p_aux;
        end else if (p_probe) begin
            tg_col <= free_column;
        end else begin
            tg_col <= p_candidate[0];
        end
        if (p_valid & p_probe & ~p_drop & (p_draw != 3'd6)) begin
            taken[p_draw] <= free_column;
        end
    end

endmodule
