# Judge every SRAM input pin of a database by flow/macro_antenna.tcl: the
# routed cumulative antenna ratio that check_antennas reads plus the pin's
# own from the SRAM LEF (ANTENNAMAXAREACAR), which check_antennas leaves out.
# Not part of the flow. Usage, from the repository:
#   env DB=build/venc_s5/6_final.odb MARGIN=0.1 OUT=judge.txt \
#     CELL_LEFS="<the SRAM LEFs>" openroad -no_splash -threads 1 -exit runs/tools/macro_antenna_judge.tcl
source flow/macro_antenna.tcl
read_db $::env(DB)
set misses [macro_antenna_misses [ord::get_db_block] $::env(MARGIN) $::env(OUT)]
puts "pins within the margin of the limit or over it: [llength $misses]"
