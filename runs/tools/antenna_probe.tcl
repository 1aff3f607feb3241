# Probe: give every SRAM input pin an antenna model (gate area 0.2 um2, as
# traced behind cb1's A_CLK in run s5's GDS, and 8 um2 of the macro's own
# Metal2, a guess) and run OpenROAD's check_antennas on a final database.
# Not part of the flow.
# Correction, found later: the SRAM LEFs already give every input pin an
# antenna model (A_CLK: ANTENNAGATEAREA 0.20085, ANTENNAPARTIALMETALAREA
# 4.0547 and ANTENNAMAXAREACAR 21.09 on Metal2), so the entries below add a
# second gate area, of which check_antennas takes the largest (0.20085), and
# a partial metal area that its ratios do not use: check_antennas on the
# same database without this probe reads the same 192.89. See
# flow/macro_antenna.tcl and runs/tools/macro_antenna_judge.tcl. Usage: openroad -threads 8 -exit runs/tools/antenna_probe.tcl
# (reads build/venc_s5/6_final.odb, writes /tmp/antprobe.rpt)
read_db build/venc_s5/6_final.odb
set db [ord::get_db]
set tech [$db getTech]
set m2 [$tech findLayer Metal2]
set n 0
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set master [$db findMaster $name]
  foreach mt [$master getMTerms] {
    if {[$mt getIoType] ne "INPUT" || [$mt getSigType] in {POWER GROUND}} continue
    set model [$mt getDefaultAntennaModel]
    if {$model eq "NULL"} { set model [$mt createDefaultAntennaModel] }
    $model addGateAreaEntry 0.2
    $mt addPartialMetalAreaEntry 8.0 $m2
    incr n
  }
}
puts "antenna models set on $n macro input pins"
set v [check_antennas -report_file /tmp/antprobe.rpt -verbose]
puts "check_antennas: $v nets"
exit
