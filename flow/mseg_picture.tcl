# Layout picture of the top: units by register name and highlight colour,
# macros by master

set picture_label_size 16
set picture_wire_color #404040
set picture_spare_color indigo
set picture_spare_size 14
set picture_used_color purple

set picture_units {
    {stream input}     cyan       center         u_stream_in.*
    sequencer          yellow     center         u_sequencer.*
    {point store}      magenta    center         u_point_store.*
    sampler            orange     center         u_sampler.*
    {triad solver}     red        center         u_triad_solver.*
    SVD                green      center         u_svd.*
    collector          pink       {right center} u_collector.*
    refit              blue       {left center}  u_refit.*
    {stream output}    turquoise  {right center} u_stream_out.*
    {long-wire stages} brown      center         {u_*_pipe?.*}
}

set picture_macro_colors {
    mseg_tile         lime
    fakeram7_2048x39  teal
    fakeram7_256x32   teal
}

set picture_macro_labels {
    u_point_mem0.u_ram P0
    u_point_mem1.u_ram P1
    u_point_mem2.u_ram P2
    u_label_mem.u_ram  L
}
