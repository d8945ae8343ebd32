# Usage: flow/orfs.sh LEVEL run RUN_SCRIPT=$PWD/flow/report_congestion.tcl [REPORT_STAGE=3_place]
# Global routing on the placed design, for overflow by layer and the hot spots.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
