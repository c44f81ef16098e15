# Liberty files of the view corner, the typical one included. The layout stages read SS and FF
# from the setup, which stays as it is.
set files {}
foreach vt $vt_classes {
  lappend files {*}$liberty($vt,[string toupper $corner])
}
dict set liberty_files $corner [concat $files [list $sram_liberty]]
