# Compact top level: the segmenter top of flow/mseg.tcl, built from the same
# netlist, with the tiles in two rows of four

source flow/mseg.tcl

# Floorplan (um)
# The height is the 5:1 top's. The west bay keeps the macros as they are and
# widens its logic by 22.2 um, because it now holds the collector and refit
# accumulator too. The first row of tiles runs east from the west bay, the
# second runs back west above it, and the width ends at the output bay east
# of the array.
set tile_rows 2
set west_logic_width 97.2
set middle_strip 34.56
set east_bay_width 32.4
set output_bay_width 34.56

# Bays
# The array ends at tile 7 beside the west bay, so the collector, the refit
# accumulator, the forward stages and the second return stage sit in the
# bay's north-east corner, and the second reset stage joins the sequencer's
# bay. Global placement held a region of two boxes only to their bounding
# box, and a second return stage in the west bay ended 26 um inside the
# corner.
set bays {
    west {u_stream_in u_sequencer u_point_store u_sampler u_triad_solver u_svd u_reset_sync u_reset_pipe1}
    east {u_collector u_refit u_forward_pipe0 u_forward_pipe1 u_return_pipe1}
    output {u_stream_out}
}

# Stages in the middle strip. The first return and reset stage stands at the
# array's west end, since the reset that it carries reaches tile 7, the
# collector and the output bay alike. The label stages divide the way from
# the label macro to the output bay, each hop at most about 140 um.
set pipe_stages {
    return_1 {middle 0.05 {u_return_pipe0 u_reset_pipe0}}
    label_1  {middle 0.16 {u_label_data_pipe0 u_label_request_pipe2}}
    label_2  {middle 0.46 {u_label_data_pipe1 u_label_request_pipe1}}
    label_3  {middle 0.76 {u_label_data_pipe2 u_label_request_pipe0}}
}
set stage_groups [dict keys $pipe_stages]

# Layout picture (pixels)
set picture_width 1400
