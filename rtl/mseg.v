// Rigid-motion segmenter, top level
module mseg #(
    parameter REFIT_LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [127:0] in_data,
    output wire         in_ready,

    output wire         out_valid,
    output wire [63:0]  out_data,
    input  wire         out_ready,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // reset
    wire sync_rst_n;
    wire reset;
    wire tile_rst_n_returned;

    mseg_reset_sync u_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .sync_rst_n  (sync_rst_n)
    );

    assign reset = ~sync_rst_n;

    // The east bay takes its reset from tile 7, beside it, and so enters and
    // leaves reset eight cycles after the west bay. The central net would have
    // to cross the array within a cycle.
    wire east_reset;

    // Chains are stitched after placement.
    assign scan_out = 4'b0000;

    // stream input
    wire [11:0] point_count;
    wire [31:0] threshold;
    wire [7:0] rounds;
    wire [3:0] objects;
    wire [11:0] minimum_count;
    wire [31:0] seed;
    wire seed_load;
    wire flip_on;
    wire [5:0] flip_a;
    wire [5:0] flip_b;
    wire [1:0] flip_mem;
    wire [3:0] flip_step;
    wire [4:0] frame_tag;
    wire write_valid;
    wire [10:0] write_index;
    wire [95:0] write_point;
    wire frame_loaded;
    wire frame_done;
    wire count_clear;
    wire [15:0] packet_errors;

    mseg_stream_in u_stream_in (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (scan_en),
        .port_open     (sync_rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_ready      (in_ready),
        .tiles_ready   (tile_rst_n_returned),
        .frame_done    (frame_done),
        .point_count   (point_count),
        .threshold     (threshold),
        .rounds        (rounds),
        .objects       (objects),
        .minimum_count (minimum_count),
        .seed          (seed),
        .seed_load     (seed_load),
        .flip_on       (flip_on),
        .flip_a        (flip_a),
        .flip_b        (flip_b),
        .flip_mem      (flip_mem),
        .flip_step     (flip_step),
        .frame_tag     (frame_tag),
        .write_valid   (write_valid),
        .write_index   (write_index),
        .write_point   (write_point),
        .frame_loaded  (frame_loaded),
        .error_clear   (count_clear),
        .packet_errors (packet_errors)
    );

    // memory controller and macros
    wire issue_valid;
    wire [10:0] issue_index;
    wire issue_result_excluded;
    wire sample_point_request;
    wire [10:0] sample_point_index;
    wire sample_point_grant;
    wire sample_point_valid;
    wire sample_point_double;
    wire sample_label_request;
    wire [10:0] sample_label_index;
    wire sample_label_grant;
    wire sample_label_valid;
    wire sample_label_assigned;
    wire [95:0] read_point;
    wire [3:0] label_value;
    wire label_done;
    wire output_label_request;
    wire [7:0] output_label_word;
    wire output_label_grant;
    wire output_label_valid;
    wire [31:0] output_label_data;
    wire [15:0] corrected_count;
    wire [15:0] detected_count;
    wire return_valid;
    wire [1:0] return_type;
    wire [3:0] return_index;
    wire [63:0] return_data;

    wire point0_ce;
    wire point0_we;
    wire [10:0] point0_addr;
    wire [38:0] point0_wd;
    wire [38:0] point0_rd;
    wire point1_ce;
    wire point1_we;
    wire [10:0] point1_addr;
    wire [38:0] point1_wd;
    wire [38:0] point1_rd;
    wire point2_ce;
    wire point2_we;
    wire [10:0] point2_addr;
    wire [38:0] point2_wd;
    wire [38:0] point2_rd;
    wire label_ce;
    wire label_we;
    wire [7:0] label_addr;
    wire [31:0] label_wd;
    wire [31:0] label_rd;

    mseg_point_store u_point_store (
        .clk                   (clk),
        .reset                 (reset),
        .flip_on               (flip_on),
        .flip_a                (flip_a),
        .flip_b                (flip_b),
        .flip_mem              (flip_mem),
        .flip_step             (flip_step),
        .write_valid           (write_valid),
        .write_index           (write_index),
        .write_point           (write_point),
        .issue_valid           (issue_valid),
        .issue_index           (issue_index),
        .issue_result_excluded (issue_result_excluded),
        .sample_point_request  (sample_point_request),
        .sample_point_index    (sample_point_index),
        .sample_point_grant    (sample_point_grant),
        .sample_point_valid    (sample_point_valid),
        .sample_point_double   (sample_point_double),
        .sample_label_request  (sample_label_request),
        .sample_label_index    (sample_label_index),
        .sample_label_grant    (sample_label_grant),
        .sample_label_valid    (sample_label_valid),
        .sample_label_assigned (sample_label_assigned),
        .read_point            (read_point),
        .return_valid          (return_valid),
        .return_type           (return_type),
        .return_data           (return_data),
        .label_value           (label_value),
        .label_done            (label_done),
        .output_label_request  (output_label_request),
        .output_label_word     (output_label_word),
        .output_label_grant    (output_label_grant),
        .output_label_valid    (output_label_valid),
        .output_label_data     (output_label_data),
        .count_clear           (count_clear),
        .corrected_count       (corrected_count),
        .detected_count        (detected_count),
        .point0_ce             (point0_ce),
        .point0_we             (point0_we),
        .point0_addr           (point0_addr),
        .point0_wd             (point0_wd),
        .point0_rd             (point0_rd),
        .point1_ce             (point1_ce),
        .point1_we             (point1_we),
        .point1_addr           (point1_addr),
        .point1_wd             (point1_wd),
        .point1_rd             (point1_rd),
        .point2_ce             (point2_ce),
        .point2_we             (point2_we),
        .point2_addr           (point2_addr),
        .point2_wd             (point2_wd),
        .point2_rd             (point2_rd),
        .label_ce              (label_ce),
        .label_we              (label_we),
        .label_addr            (label_addr),
        .label_wd              (label_wd),
        .label_rd              (label_rd)
    );

    mseg_sram_2048x39 u_point_mem0 (
        .clk     (clk),
        .test_enable (scan_en),
        .ce_in   (point0_ce),
        .we_in   (point0_we),
        .addr_in (point0_addr),
        .wd_in   (point0_wd),
        .rd_out  (point0_rd)
    );

    mseg_sram_2048x39 u_point_mem1 (
        .clk     (clk),
        .test_enable (scan_en),
        .ce_in   (point1_ce),
        .we_in   (point1_we),
        .addr_in (point1_addr),
        .wd_in   (point1_wd),
        .rd_out  (point1_rd)
    );

    mseg_sram_2048x39 u_point_mem2 (
        .clk     (clk),
        .test_enable (scan_en),
        .ce_in   (point2_ce),
        .we_in   (point2_we),
        .addr_in (point2_addr),
        .wd_in   (point2_wd),
        .rd_out  (point2_rd)
    );

    mseg_sram_256x32 u_label_mem (
        .clk     (clk),
        .test_enable (scan_en),
        .ce_in   (label_ce),
        .we_in   (label_we),
        .addr_in (label_addr),
        .wd_in   (label_wd),
        .rd_out  (label_rd)
    );

    // sampler and triad solver
    wire round_start;
    wire round_done;
    wire solver_ready;
    wire solver_done;
    wire solver_start;
    wire [2:0] solve_hypothesis;
    wire [95:0] point1;
    wire [95:0] point2;
    wire [95:0] point3;
    wire solver_enable;
    wire [107:0] solver_rotation;
    wire [47:0] solver_translation;

    mseg_sampler u_sampler (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .seed_load        (seed_load),
        .seed             (seed),
        .point_count      (point_count),
        .round_start      (round_start),
        .round_done       (round_done),
        .label_request    (sample_label_request),
        .label_index      (sample_label_index),
        .label_grant      (sample_label_grant),
        .label_valid      (sample_label_valid),
        .label_assigned   (sample_label_assigned),
        .point_request    (sample_point_request),
        .point_index      (sample_point_index),
        .point_grant      (sample_point_grant),
        .point_valid      (sample_point_valid),
        .point_double     (sample_point_double),
        .read_point       (read_point),
        .solver_ready     (solver_ready),
        .solver_start     (solver_start),
        .solve_hypothesis (solve_hypothesis),
        .point1           (point1),
        .point2           (point2),
        .point3           (point3)
    );

    mseg_triad_solver u_triad_solver (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .start       (solver_start),
        .point1      (point1),
        .point2      (point2),
        .point3      (point3),
        .ready       (solver_ready),
        .done        (solver_done),
        .enable      (solver_enable),
        .rotation    (solver_rotation),
        .translation (solver_translation)
    );

    // sequencer and SVD unit
    wire svd_start;
    wire svd_ready;
    wire svd_done;
    wire [107:0] svd_rotation;
    wire [47:0] svd_translation;
    wire svd_load;
    wire chain_valid;
    wire [1:0] chain_kind;
    wire [95:0] chain_payload;
    wire forward_valid;
    wire [1:0] forward_kind;
    wire beat_valid;
    wire beat_last;
    wire [63:0] beat_data;
    wire credit_returned;
    wire output_done_returned;

    mseg_sequencer #(
        .REFIT_LANES (REFIT_LANES)
    ) u_sequencer (
        .clk                   (clk),
        .reset                 (reset),
        .test_enable           (scan_en),
        .point_count           (point_count),
        .threshold             (threshold),
        .rounds                (rounds),
        .objects               (objects),
        .minimum_count         (minimum_count),
        .frame_tag             (frame_tag),
        .frame_loaded          (frame_loaded),
        .frame_done            (frame_done),
        .round_start           (round_start),
        .round_done            (round_done),
        .solver_start          (solver_start),
        .solve_hypothesis      (solve_hypothesis),
        .solver_done           (solver_done),
        .solver_enable         (solver_enable),
        .solver_rotation       (solver_rotation),
        .solver_translation    (solver_translation),
        .issue_valid           (issue_valid),
        .issue_index           (issue_index),
        .issue_result_excluded (issue_result_excluded),
        .read_point            (read_point),
        .sample_point_request  (sample_point_request),
        .sample_point_grant    (sample_point_grant),
        .label_value           (label_value),
        .label_done            (label_done),
        .chain_valid           (chain_valid),
        .chain_kind            (chain_kind),
        .chain_payload         (chain_payload),
        .forward_valid         (forward_valid),
        .forward_kind          (forward_kind),
        .return_valid          (return_valid),
        .return_type           (return_type),
        .return_index          (return_index),
        .return_data           (return_data),
        .svd_start             (svd_start),
        .svd_ready             (svd_ready),
        .svd_done              (svd_done),
        .svd_rotation          (svd_rotation),
        .svd_translation       (svd_translation),
        .svd_load              (svd_load),
        .beat_valid            (beat_valid),
        .beat_last             (beat_last),
        .beat_data             (beat_data),
        .credit_return         (credit_returned),
        .output_done           (output_done_returned),
        .output_label_request  (output_label_request),
        .output_label_word     (output_label_word),
        .output_label_grant    (output_label_grant),
        .output_label_valid    (output_label_valid),
        .output_label_data     (output_label_data),
        .packet_errors         (packet_errors),
        .detected_count        (detected_count),
        .corrected_count       (corrected_count),
        .count_clear           (count_clear)
    );

    mseg_svd u_svd (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .start       (svd_start),
        .load        (svd_load),
        .load_index  (return_index),
        .load_data   (return_data),
        .ready       (svd_ready),
        .done        (svd_done),
        .rotation    (svd_rotation),
        .translation (svd_translation)
    );

    // scoring chain

    wire tile0_rst_n;
    wire tile0_valid;
    wire [1:0] tile0_kind;
    wire [95:0] tile0_payload;
    wire [7:0] tile0_inlier;
    wire tile0_scan_en;
    wire [3:0] tile0_scan_out;

    wire tile1_rst_n;
    wire tile1_valid;
    wire [1:0] tile1_kind;
    wire [95:0] tile1_payload;
    wire [7:0] tile1_inlier;
    wire tile1_scan_en;
    wire [3:0] tile1_scan_out;

    wire tile2_rst_n;
    wire tile2_valid;
    wire [1:0] tile2_kind;
    wire [95:0] tile2_payload;
    wire [7:0] tile2_inlier;
    wire tile2_scan_en;
    wire [3:0] tile2_scan_out;

    wire tile3_rst_n;
    wire tile3_valid;
    wire [1:0] tile3_kind;
    wire [95:0] tile3_payload;
    wire [7:0] tile3_inlier;
    wire tile3_scan_en;
    wire [3:0] tile3_scan_out;

    wire tile4_rst_n;
    wire tile4_valid;
    wire [1:0] tile4_kind;
    wire [95:0] tile4_payload;
    wire [7:0] tile4_inlier;
    wire tile4_scan_en;
    wire [3:0] tile4_scan_out;

    wire tile5_rst_n;
    wire tile5_valid;
    wire [1:0] tile5_kind;
    wire [95:0] tile5_payload;
    wire [7:0] tile5_inlier;
    wire tile5_scan_en;
    wire [3:0] tile5_scan_out;

    wire tile6_rst_n;
    wire tile6_valid;
    wire [1:0] tile6_kind;
    wire [95:0] tile6_payload;
    wire [7:0] tile6_inlier;
    wire tile6_scan_en;
    wire [3:0] tile6_scan_out;

    wire tile7_rst_n;
    wire tile7_valid;
    wire [1:0] tile7_kind;
    wire [95:0] tile7_payload;
    wire [7:0] tile7_inlier;
    wire tile7_scan_en;
    wire [3:0] tile7_scan_out;

    // Scan data enters tile 0 only under scan enable, so in the functional
    // mode the mode's case analysis holds the tile's scan inputs low and no
    // path ends there.
    wire [3:0] tile0_scan_in;

    assign tile0_scan_in = scan_in & {4{scan_en}};

    mseg_tile u_tile0 (
        .clk           (clk),
        .west_rst_n    (sync_rst_n),
        .west_valid    (chain_valid),
        .west_kind     (chain_kind),
        .west_payload  (chain_payload),
        .west_inlier   (8'd0),
        .west_scan_en  (scan_en),
        .west_scan_in  (tile0_scan_in),
        .east_rst_n    (tile0_rst_n),
        .east_valid    (tile0_valid),
        .east_kind     (tile0_kind),
        .east_payload  (tile0_payload),
        .east_inlier   (tile0_inlier),
        .east_scan_en  (tile0_scan_en),
        .east_scan_out (tile0_scan_out)
    );

    mseg_tile u_tile1 (
        .clk           (clk),
        .west_rst_n    (tile0_rst_n),
        .west_valid    (tile0_valid),
        .west_kind     (tile0_kind),
        .west_payload  (tile0_payload),
        .west_inlier   (tile0_inlier),
        .west_scan_en  (tile0_scan_en),
        .west_scan_in  (tile0_scan_out),
        .east_rst_n    (tile1_rst_n),
        .east_valid    (tile1_valid),
        .east_kind     (tile1_kind),
        .east_payload  (tile1_payload),
        .east_inlier   (tile1_inlier),
        .east_scan_en  (tile1_scan_en),
        .east_scan_out (tile1_scan_out)
    );

    mseg_tile u_tile2 (
        .clk           (clk),
        .west_rst_n    (tile1_rst_n),
        .west_valid    (tile1_valid),
        .west_kind     (tile1_kind),
        .west_payload  (tile1_payload),
        .west_inlier   (tile1_inlier),
        .west_scan_en  (tile1_scan_en),
        .west_scan_in  (tile1_scan_out),
        .east_rst_n    (tile2_rst_n),
        .east_valid    (tile2_valid),
        .east_kind     (tile2_kind),
        .east_payload  (tile2_payload),
        .east_inlier   (tile2_inlier),
        .east_scan_en  (tile2_scan_en),
        .east_scan_out (tile2_scan_out)
    );

    mseg_tile u_tile3 (
        .clk           (clk),
        .west_rst_n    (tile2_rst_n),
        .west_valid    (tile2_valid),
        .west_kind     (tile2_kind),
        .west_payload  (tile2_payload),
        .west_inlier   (tile2_inlier),
        .west_scan_en  (tile2_scan_en),
        .west_scan_in  (tile2_scan_out),
        .east_rst_n    (tile3_rst_n),
        .east_valid    (tile3_valid),
        .east_kind     (tile3_kind),
        .east_payload  (tile3_payload),
        .east_inlier   (tile3_inlier),
        .east_scan_en  (tile3_scan_en),
        .east_scan_out (tile3_scan_out)
    );

    mseg_tile u_tile4 (
        .clk           (clk),
        .west_rst_n    (tile3_rst_n),
        .west_valid    (tile3_valid),
        .west_kind     (tile3_kind),
        .west_payload  (tile3_payload),
        .west_inlier   (tile3_inlier),
        .west_scan_en  (tile3_scan_en),
        .west_scan_in  (tile3_scan_out),
        .east_rst_n    (tile4_rst_n),
        .east_valid    (tile4_valid),
        .east_kind     (tile4_kind),
        .east_payload  (tile4_payload),
        .east_inlier   (tile4_inlier),
        .east_scan_en  (tile4_scan_en),
        .east_scan_out (tile4_scan_out)
    );

    mseg_tile u_tile5 (
        .clk           (clk),
        .west_rst_n    (tile4_rst_n),
        .west_valid    (tile4_valid),
        .west_kind     (tile4_kind),
        .west_payload  (tile4_payload),
        .west_inlier   (tile4_inlier),
        .west_scan_en  (tile4_scan_en),
        .west_scan_in  (tile4_scan_out),
        .east_rst_n    (tile5_rst_n),
        .east_valid    (tile5_valid),
        .east_kind     (tile5_kind),
        .east_payload  (tile5_payload),
        .east_inlier   (tile5_inlier),
        .east_scan_en  (tile5_scan_en),
        .east_scan_out (tile5_scan_out)
    );

    mseg_tile u_tile6 (
        .clk           (clk),
        .west_rst_n    (tile5_rst_n),
        .west_valid    (tile5_valid),
        .west_kind     (tile5_kind),
        .west_payload  (tile5_payload),
        .west_inlier   (tile5_inlier),
        .west_scan_en  (tile5_scan_en),
        .west_scan_in  (tile5_scan_out),
        .east_rst_n    (tile6_rst_n),
        .east_valid    (tile6_valid),
        .east_kind     (tile6_kind),
        .east_payload  (tile6_payload),
        .east_inlier   (tile6_inlier),
        .east_scan_en  (tile6_scan_en),
        .east_scan_out (tile6_scan_out)
    );

    mseg_tile u_tile7 (
        .clk           (clk),
        .west_rst_n    (tile6_rst_n),
        .west_valid    (tile6_valid),
        .west_kind     (tile6_kind),
        .west_payload  (tile6_payload),
        .west_inlier   (tile6_inlier),
        .west_scan_en  (tile6_scan_en),
        .west_scan_in  (tile6_scan_out),
        .east_rst_n    (tile7_rst_n),
        .east_valid    (tile7_valid),
        .east_kind     (tile7_kind),
        .east_payload  (tile7_payload),
        .east_inlier   (tile7_inlier),
        .east_scan_en  (tile7_scan_en),
        .east_scan_out (tile7_scan_out)
    );

    assign east_reset = ~tile7_rst_n;

    // tile 7's reset back to the west bay
    wire reset_stage;

    mseg_pipe #(
        .WIDTH (1)
    ) u_reset_pipe0 (
        .clk      (clk),
        .data_in  (tile7_rst_n),
        .data_out (reset_stage)
    );

    mseg_pipe #(
        .WIDTH (1)
    ) u_reset_pipe1 (
        .clk      (clk),
        .data_in  (reset_stage),
        .data_out (tile_rst_n_returned)
    );

    // pass kinds to the collector
    wire [2:0] forward_stage;
    wire [3:0] forward_east;

    mseg_pipe #(
        .WIDTH (3)
    ) u_forward_pipe0 (
        .clk      (clk),
        .data_in  ({forward_valid, forward_kind}),
        .data_out (forward_stage)
    );

    mseg_pipe #(
        .WIDTH (4)
    ) u_forward_pipe1 (
        .clk      (clk),
        .data_in  ({forward_stage[2] & (forward_stage[1:0] == 2'd1), forward_stage}),
        .data_out (forward_east)
    );

    // collector and refit accumulator
    wire refit_clear;
    wire refit_point_valid;
    wire [95:0] refit_point;
    wire refit_busy;
    wire [11:0] refit_count;
    wire [83:0] refit_sum_p;
    wire [83:0] refit_sum_q;
    wire [395:0] refit_sum_pq;
    wire collector_valid;
    wire [1:0] collector_type;
    wire [3:0] collector_index;
    wire [63:0] collector_data;

    mseg_collector u_collector (
        .clk               (clk),
        .reset             (east_reset),
        .chain_valid       (tile7_valid),
        .chain_kind        (tile7_kind),
        .chain_payload     (tile7_payload),
        .chain_inlier      (tile7_inlier),
        .forward_valid     (forward_east[2]),
        .forward_kind      (forward_east[1:0]),
        .forward_refit     (forward_east[3]),
        .refit_clear       (refit_clear),
        .refit_point_valid (refit_point_valid),
        .refit_point       (refit_point),
        .refit_busy        (refit_busy),
        .refit_count       (refit_count),
        .refit_sum_p       (refit_sum_p),
        .refit_sum_q       (refit_sum_q),
        .refit_sum_pq      (refit_sum_pq),
        .return_valid      (collector_valid),
        .return_type       (collector_type),
        .return_index      (collector_index),
        .return_data       (collector_data)
    );

    mseg_refit #(
        .REFIT_LANES (REFIT_LANES)
    ) u_refit (
        .clk         (clk),
        .reset       (east_reset),
        .test_enable (scan_en),
        .clear       (refit_clear),
        .point_valid (refit_point_valid),
        .point       (refit_point),
        .busy        (refit_busy),
        .count       (refit_count),
        .sum_p       (refit_sum_p),
        .sum_q       (refit_sum_q),
        .sum_pq      (refit_sum_pq)
    );

    // return bus to the west bay
    wire [70:0] return_stage;

    mseg_pipe #(
        .WIDTH (71)
    ) u_return_pipe0 (
        .clk      (clk),
        .data_in  ({collector_valid, collector_type, collector_index, collector_data}),
        .data_out (return_stage)
    );

    mseg_pipe #(
        .WIDTH (71)
    ) u_return_pipe1 (
        .clk      (clk),
        .data_in  (return_stage),
        .data_out ({return_valid, return_type, return_index, return_data})
    );

    // output beats east, credits and the end of output west
    wire [65:0] label_data_stage0;
    wire [65:0] label_data_stage1;
    wire [65:0] label_data_east;
    wire [1:0] label_request_stage0;
    wire [1:0] label_request_stage1;
    wire credit_return;
    wire output_done;

    mseg_pipe #(
        .WIDTH (66)
    ) u_label_data_pipe0 (
        .clk      (clk),
        .data_in  ({beat_valid, beat_last, beat_data}),
        .data_out (label_data_stage0)
    );

    mseg_pipe #(
        .WIDTH (66)
    ) u_label_data_pipe1 (
        .clk      (clk),
        .data_in  (label_data_stage0),
        .data_out (label_data_stage1)
    );

    mseg_pipe #(
        .WIDTH (66)
    ) u_label_data_pipe2 (
        .clk      (clk),
        .data_in  (label_data_stage1),
        .data_out (label_data_east)
    );

    mseg_stream_out u_stream_out (
        .clk           (clk),
        .reset         (east_reset),
        .test_enable   (scan_en),
        .async_rst_n   (rst_n),
        .beat_valid    (label_data_east[65]),
        .beat_last     (label_data_east[64]),
        .beat_data     (label_data_east[63:0]),
        .credit_return (credit_return),
        .output_done   (output_done),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_ready     (out_ready)
    );

    mseg_pipe #(
        .WIDTH (2)
    ) u_label_request_pipe0 (
        .clk      (clk),
        .data_in  ({credit_return, output_done}),
        .data_out (label_request_stage0)
    );

    mseg_pipe #(
        .WIDTH (2)
    ) u_label_request_pipe1 (
        .clk      (clk),
        .data_in  (label_request_stage0),
        .data_out (label_request_stage1)
    );

    mseg_pipe #(
        .WIDTH (2)
    ) u_label_request_pipe2 (
        .clk      (clk),
        .data_in  (label_request_stage1),
        .data_out ({credit_returned, output_done_returned})
    );

endmodule
