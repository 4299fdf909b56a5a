// Memory controller of the three point macros and the label macro. It is the
// only unit that drives their pins: input writes (with SEC-DED encoding and
// error injection), pass issue reads, sampler reads, label read-modify-writes
// from the return bus and output reads are arbitrated here, each macro's pins
// are registered beside it, and read words are registered before decoding.
// Decoded points are registered once more before the pass issue and the
// sampler take them, so a point read returns four cycles after its request.
module mseg_point_store (
    input  wire        clk,
    input  wire        reset,

    // error injection settings of the frame
    input  wire        flip_on,
    input  wire [5:0]  flip_a,
    input  wire [5:0]  flip_b,
    input  wire [1:0]  flip_mem,
    input  wire [3:0]  flip_step,

    // input writes
    input  wire        write_valid,
    input  wire [10:0] write_index,
    input  wire [95:0] write_point,

    // pass issue
    input  wire        issue_valid,
    input  wire [10:0] issue_index,
    output wire        issue_result_excluded,

    // sampler
    input  wire        sample_point_request,
    input  wire [10:0] sample_point_index,
    output wire        sample_point_grant,
    output wire        sample_point_valid,
    output wire        sample_point_double,
    input  wire        sample_label_request,
    input  wire [10:0] sample_label_index,
    output wire        sample_label_grant,
    output wire        sample_label_valid,
    output wire        sample_label_assigned,

    // decoded point of an issue or sampler read
    output wire [95:0] read_point,

    // label writes from the return bus
    input  wire        return_valid,
    input  wire [1:0]  return_type,
    input  wire [63:0] return_data,
    input  wire [3:0]  label_value,
    output reg         label_done,

    // output reads
    input  wire        output_label_request,
    input  wire [7:0]  output_label_word,
    output wire        output_label_grant,
    output wire        output_label_valid,
    output wire [31:0] output_label_data,

    // error counts
    input  wire        count_clear,
    output reg  [15:0] corrected_count,
    output reg  [15:0] detected_count,

    // point macros
    output reg         point0_ce,
    output reg         point0_we,
    output reg  [10:0] point0_addr,
    output reg  [38:0] point0_wd,
    input  wire [38:0] point0_rd,
    output reg         point1_ce,
    output reg         point1_we,
    output reg  [10:0] point1_addr,
    output reg  [38:0] point1_wd,
    input  wire [38:0] point1_rd,
    output reg         point2_ce,
    output reg         point2_we,
    output reg  [10:0] point2_addr,
    output reg  [38:0] point2_wd,
    input  wire [38:0] point2_rd,

    // label macro
    output reg         label_ce,
    output reg         label_we,
    output reg  [7:0]  label_addr,
    output reg  [31:0] label_wd,
    input  wire [31:0] label_rd
);

    localparam [1:0] RETURN_MASK = 2'd1;
    localparam [1:0] RETURN_LABEL_END = 2'd2;

    // error injection pattern
    wire [38:0] flip_pattern;
    wire [10:0] step_mask;
    wire index_selected;
    wire [2:0] flip_word;

    assign flip_pattern = (39'd1 << flip_a) ^ (39'd1 << flip_b);
    assign step_mask = ~(11'h7FF << flip_step);
    assign index_selected = flip_on & ((write_index & step_mask) == 11'd0);
    assign flip_word[0] = index_selected & (flip_mem == 2'd0);
    assign flip_word[1] = index_selected & (flip_mem == 2'd1);
    assign flip_word[2] = index_selected & (flip_mem == 2'd2);

    // encoders
    wire [38:0] encoded0;
    wire [38:0] encoded1;
    wire [38:0] encoded2;

    mseg_secded_encoder u_encoder0 (
        .data     (write_point[31:0]),
        .codeword (encoded0)
    );

    mseg_secded_encoder u_encoder1 (
        .data     (write_point[63:32]),
        .codeword (encoded1)
    );

    mseg_secded_encoder u_encoder2 (
        .data     (write_point[95:64]),
        .codeword (encoded2)
    );

    // write stage
    // Encoded words are registered here and reach the macros' pins a cycle
    // later, because the check trees and the wires to the channels do not fit
    // in one cycle together.
    reg write_staged;
    reg [10:0] staged_index;
    reg [38:0] staged_word0;
    reg [38:0] staged_word1;
    reg [38:0] staged_word2;

    always @(posedge clk) begin
        if (reset) begin
            write_staged <= 1'b0;
        end else begin
            write_staged <= write_valid;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            staged_index <= write_index;
            staged_word0 <= encoded0 ^ (flip_word[0] ? flip_pattern : 39'd0);
            staged_word1 <= encoded1 ^ (flip_word[1] ? flip_pattern : 39'd0);
            staged_word2 <= encoded2 ^ (flip_word[2] ? flip_pattern : 39'd0);
        end
    end

    // point macro arbitration: input writes, then pass issue, then sampler
    wire point_issue;
    wire point_sample;
    wire point_access;
    wire [10:0] point_address;

    assign point_issue = ~write_staged & issue_valid;
    assign point_sample = ~write_staged & ~issue_valid & sample_point_request;
    assign point_access = write_staged | issue_valid | sample_point_request;
    assign point_address = write_staged ? staged_index : (issue_valid ? issue_index : sample_point_index);
    assign sample_point_grant = point_sample;

    // The three macros take the same address and enables, but each keeps its
    // own copy of the registers, placed beside it.
    always @(posedge clk) begin
        if (reset) begin
            point0_ce <= 1'b0;
            point1_ce <= 1'b0;
            point2_ce <= 1'b0;
        end else begin
            point0_ce <= point_access;
            point1_ce <= point_access;
            point2_ce <= point_access;
        end
    end

    always @(posedge clk) begin
        point0_we <= write_staged;
        point1_we <= write_staged;
        point2_we <= write_staged;
        point0_addr <= point_address;
        point1_addr <= point_address;
        point2_addr <= point_address;
        point0_wd <= staged_word0;
        point1_wd <= staged_word1;
        point2_wd <= staged_word2;
    end

    // read registers
    reg [38:0] point0_rd_data;
    reg [38:0] point1_rd_data;
    reg [38:0] point2_rd_data;
    reg [31:0] label_rd_data;

    always @(posedge clk) begin
        point0_rd_data <= point0_rd;
        point1_rd_data <= point1_rd;
        point2_rd_data <= point2_rd;
        label_rd_data <= label_rd;
    end

    // label mask queue
    reg [16:0] mask_queue [0:3];
    reg [1:0] mask_read_pointer;
    reg [1:0] mask_write_pointer;
    reg [2:0] mask_queue_count;
    wire mask_push;
    wire mask_pop;
    wire [16:0] mask_entry;
    wire mask_end;

    assign mask_end = return_valid & (return_type == RETURN_LABEL_END);
    assign mask_push = mask_end | (return_valid & (return_type == RETURN_MASK) & (return_data[7:0] != 8'd0));

    always @(posedge clk) begin
        if (mask_push) begin
            mask_queue[mask_write_pointer] <= {mask_end, return_data[15:0]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            mask_read_pointer <= 2'd0;
            mask_write_pointer <= 2'd0;
            mask_queue_count <= 3'd0;
        end else begin
            if (mask_push) begin
                mask_write_pointer <= mask_write_pointer + 2'd1;
            end
            if (mask_pop) begin
                mask_read_pointer <= mask_read_pointer + 2'd1;
            end
            mask_queue_count <= mask_queue_count + {2'd0, mask_push} - {2'd0, mask_pop};
        end
    end

    assign mask_entry = mask_queue[mask_read_pointer];

    // label read-modify-write
    localparam [1:0] MODIFY_IDLE = 2'd0;
    localparam [1:0] MODIFY_READ = 2'd1;
    localparam [1:0] MODIFY_WAIT = 2'd2;
    localparam [1:0] MODIFY_WRITE = 2'd3;

    reg [1:0] modify_state;
    reg [31:0] modify_word;
    wire modify_read_grant;
    wire modify_write_grant;
    wire modify_data_valid;
    wire [31:0] modified_word;

    genvar nibble;

    generate
        for (nibble = 0; nibble < 8; nibble = nibble + 1) begin : g_modify
            assign modified_word[4*nibble+3:4*nibble] = mask_entry[nibble] ? label_value : label_rd_data[4*nibble+3:4*nibble];
        end
    endgenerate

    assign mask_pop = ((modify_state == MODIFY_IDLE) & (mask_queue_count != 3'd0) & (mask_entry[7:0] == 8'd0)) | modify_write_grant;

    always @(posedge clk) begin
        if (reset) begin
            modify_state <= MODIFY_IDLE;
            label_done <= 1'b0;
        end else begin
            label_done <= mask_pop & mask_entry[16];
            case (modify_state)
                MODIFY_IDLE: begin
                    if ((mask_queue_count != 3'd0) & (mask_entry[7:0] != 8'd0)) begin
                        modify_state <= MODIFY_READ;
                    end
                end
                MODIFY_READ: begin
                    if (modify_read_grant) begin
                        modify_state <= MODIFY_WAIT;
                    end
                end
                MODIFY_WAIT: begin
                    if (modify_data_valid) begin
                        modify_state <= MODIFY_WRITE;
                    end
                end
                default: begin
                    if (modify_write_grant) begin
                        modify_state <= MODIFY_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (modify_data_valid) begin
            modify_word <= modified_word;
        end
    end

    // label macro arbitration: input clears, pass issue, label writes, sampler, output
    wire label_clear;
    wire label_issue;
    wire label_modify;
    wire label_sample;
    wire label_output;
    wire label_busy_1;
    wire label_busy_2;
    wire label_busy_3;

    assign label_clear = write_staged & (staged_index[2:0] == 3'd0);
    assign label_issue = issue_valid & (issue_index[2:0] == 3'd0);
    assign label_busy_1 = label_clear | label_issue;
    assign label_modify = ~label_busy_1 & ((modify_state == MODIFY_READ) | (modify_state == MODIFY_WRITE));
    assign label_busy_2 = label_busy_1 | label_modify;
    assign label_sample = ~label_busy_2 & sample_label_request;
    assign label_busy_3 = label_busy_2 | sample_label_request;
    assign label_output = ~label_busy_3 & output_label_request;

    assign modify_read_grant = label_modify & (modify_state == MODIFY_READ);
    assign modify_write_grant = label_modify & (modify_state == MODIFY_WRITE);
    assign sample_label_grant = label_sample;
    assign output_label_grant = label_output;

    always @(posedge clk) begin
        if (reset) begin
            label_ce <= 1'b0;
        end else begin
            label_ce <= label_busy_3 | output_label_request;
        end
    end

    always @(posedge clk) begin
        label_we <= label_clear | modify_write_grant;
        if (label_clear) begin
            label_addr <= staged_index[10:3];
        end else if (label_issue) begin
            label_addr <= issue_index[10:3];
        end else if (label_modify) begin
            label_addr <= mask_entry[15:8];
        end else if (label_sample) begin
            label_addr <= sample_label_index[10:3];
        end else begin
            label_addr <= output_label_word;
        end
        label_wd <= label_clear ? 32'd0 : modify_word;
    end

    // read pipeline tags: macro pins, macro output, read register, and for
    // point reads the decode register
    reg [4:1] tag_issue;
    reg [4:1] tag_sample_point;
    reg [3:1] tag_issue_label;
    reg [3:1] tag_modify;
    reg [3:1] tag_sample_label;
    reg [3:1] tag_output;
    reg [2:0] issue_nibble_1;
    reg [2:0] issue_nibble_2;
    reg [2:0] issue_nibble_3;
    reg [2:0] sample_nibble_1;
    reg [2:0] sample_nibble_2;
    reg [2:0] sample_nibble_3;

    always @(posedge clk) begin
        if (reset) begin
            tag_issue <= 4'd0;
            tag_sample_point <= 4'd0;
            tag_issue_label <= 3'd0;
            tag_modify <= 3'd0;
            tag_sample_label <= 3'd0;
            tag_output <= 3'd0;
        end else begin
            tag_issue <= {tag_issue[3:1], point_issue};
            tag_sample_point <= {tag_sample_point[3:1], point_sample};
            tag_issue_label <= {tag_issue_label[2:1], label_issue};
            tag_modify <= {tag_modify[2:1], modify_read_grant};
            tag_sample_label <= {tag_sample_label[2:1], label_sample};
            tag_output <= {tag_output[2:1], label_output};
        end
    end

    always @(posedge clk) begin
        issue_nibble_1 <= issue_index[2:0];
        issue_nibble_2 <= issue_nibble_1;
        issue_nibble_3 <= issue_nibble_2;
        sample_nibble_1 <= sample_label_index[2:0];
        sample_nibble_2 <= sample_nibble_1;
        sample_nibble_3 <= sample_nibble_2;
    end

    assign modify_data_valid = tag_modify[3];
    assign output_label_valid = tag_output[3];
    assign output_label_data = label_rd_data;

    // decoders
    wire [95:0] decoded_point;
    wire [2:0] word_corrected;
    wire [2:0] word_detected;

    mseg_secded_decoder u_decoder0 (
        .codeword  (point0_rd_data),
        .data      (decoded_point[31:0]),
        .corrected (word_corrected[0]),
        .detected  (word_detected[0])
    );

    mseg_secded_decoder u_decoder1 (
        .codeword  (point1_rd_data),
        .data      (decoded_point[63:32]),
        .corrected (word_corrected[1]),
        .detected  (word_detected[1])
    );

    mseg_secded_decoder u_decoder2 (
        .codeword  (point2_rd_data),
        .data      (decoded_point[95:64]),
        .corrected (word_corrected[2]),
        .detected  (word_detected[2])
    );

    // label of the issued point
    // Pass issue reads a label word with the first point of each group of
    // eight and keeps it for the other seven.
    reg [31:0] issue_label_word;
    wire [31:0] current_label_word;
    wire [3:0] current_label;
    wire [3:0] sampled_label;

    assign current_label_word = tag_issue_label[3] ? label_rd_data : issue_label_word;
    assign current_label = current_label_word[4*issue_nibble_3 +: 4];
    assign sampled_label = label_rd_data[4*sample_nibble_3 +: 4];

    always @(posedge clk) begin
        if (tag_issue_label[3]) begin
            issue_label_word <= label_rd_data;
        end
    end

    assign sample_label_valid = tag_sample_label[3];
    assign sample_label_assigned = sampled_label != 4'd0;

    // decode register
    reg [95:0] decoded_point_q;
    reg [2:0] corrected_words;
    reg [2:0] detected_words;
    reg issue_assigned;

    always @(posedge clk) begin
        decoded_point_q <= decoded_point;
        corrected_words <= word_corrected;
        detected_words <= word_detected;
        issue_assigned <= current_label != 4'd0;
    end

    assign read_point = decoded_point_q;
    assign issue_result_excluded = (detected_words != 3'd0) | issue_assigned;
    assign sample_point_valid = tag_sample_point[4];
    assign sample_point_double = detected_words != 3'd0;

    // error counts
    wire decoded;

    assign decoded = tag_issue[4] | tag_sample_point[4];

    wire [1:0] corrected_increment;
    wire [1:0] detected_increment;
    wire [16:0] corrected_sum;
    wire [16:0] detected_sum;

    assign corrected_increment = decoded ? ({1'b0, corrected_words[0]} + {1'b0, corrected_words[1]} + {1'b0, corrected_words[2]}) : 2'd0;
    assign detected_increment = decoded ? ({1'b0, detected_words[0]} + {1'b0, detected_words[1]} + {1'b0, detected_words[2]}) : 2'd0;
    assign corrected_sum = {1'b0, corrected_count} + {15'd0, corrected_increment};
    assign detected_sum = {1'b0, detected_count} + {15'd0, detected_increment};

    always @(posedge clk) begin
        if (reset | count_clear) begin
            corrected_count <= 16'd0;
            detected_count <= 16'd0;
        end else begin
            corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
            detected_count <= detected_sum[16] ? 16'hFFFF : detected_sum[15:0];
        end
    end

endmodule
