# ECO 2 of release 3.1: the header error flags as a term on each bit's old data net
# The release loads 0 into header bits 53 and 54 as the header is loaded, so
# the new value is the old data OR'd with (not reset, phase HEADER, a credit
# left, count not zero). Every term is a register output, so the header's
# late select nets keep their own loads.

register u_sequencer.beat_data[53]$_DFFE_PP_ D
all u_reset_sync.second_stage$_DFF_P_/QN=0
all u_sequencer.phase[3]$_DFFE_PP_/QN=1 u_sequencer.phase[2]$_DFFE_PP_/QN=0 u_sequencer.phase[1]$_DFFE_PP_/QN=0 u_sequencer.phase[0]$_DFFE_PP_/QN=0
any u_sequencer.credits[0]$_DFF_P_/QN=0 u_sequencer.credits[1]$_DFF_P_/QN=0 u_sequencer.credits[2]$_DFF_P_/QN=0 u_sequencer.credits[3]$_DFF_P_/QN=0
any u_point_store.detected_count[0]$_DFF_P_/QN=0 u_point_store.detected_count[1]$_DFF_P_/QN=0 u_point_store.detected_count[2]$_DFF_P_/QN=0 u_point_store.detected_count[3]$_DFF_P_/QN=0 u_point_store.detected_count[4]$_DFF_P_/QN=0 u_point_store.detected_count[5]$_DFF_P_/QN=0 u_point_store.detected_count[6]$_DFF_P_/QN=0 u_point_store.detected_count[7]$_DFF_P_/QN=0 \
    u_point_store.detected_count[8]$_DFF_P_/QN=0 u_point_store.detected_count[9]$_DFF_P_/QN=0 u_point_store.detected_count[10]$_DFF_P_/QN=0 u_point_store.detected_count[11]$_DFF_P_/QN=0 u_point_store.detected_count[12]$_DFF_P_/QN=0 u_point_store.detected_count[13]$_DFF_P_/QN=0 u_point_store.detected_count[14]$_DFF_P_/QN=0 u_point_store.detected_count[15]$_DFF_P_/QN=0

register u_sequencer.beat_data[54]$_DFFE_PP_ D
all u_reset_sync.second_stage$_DFF_P_/QN=0
all u_sequencer.phase[3]$_DFFE_PP_/QN=1 u_sequencer.phase[2]$_DFFE_PP_/QN=0 u_sequencer.phase[1]$_DFFE_PP_/QN=0 u_sequencer.phase[0]$_DFFE_PP_/QN=0
any u_sequencer.credits[0]$_DFF_P_/QN=0 u_sequencer.credits[1]$_DFF_P_/QN=0 u_sequencer.credits[2]$_DFF_P_/QN=0 u_sequencer.credits[3]$_DFF_P_/QN=0
any u_stream_in.packet_errors[0]$_DFF_P_/QN=0 u_stream_in.packet_errors[1]$_DFF_P_/QN=0 u_stream_in.packet_errors[2]$_DFF_P_/QN=0 u_stream_in.packet_errors[3]$_DFF_P_/QN=0 u_stream_in.packet_errors[4]$_DFF_P_/QN=0 u_stream_in.packet_errors[5]$_DFF_P_/QN=0 u_stream_in.packet_errors[6]$_DFF_P_/QN=0 u_stream_in.packet_errors[7]$_DFF_P_/QN=0 \
    u_stream_in.packet_errors[8]$_DFF_P_/QN=0 u_stream_in.packet_errors[9]$_DFF_P_/QN=0 u_stream_in.packet_errors[10]$_DFF_P_/QN=0 u_stream_in.packet_errors[11]$_DFF_P_/QN=0 u_stream_in.packet_errors[12]$_DFF_P_/QN=0 u_stream_in.packet_errors[13]$_DFF_P_/QN=0 u_stream_in.packet_errors[14]$_DFF_P_/QN=0 u_stream_in.packet_errors[15]$_DFF_P_/QN=0
