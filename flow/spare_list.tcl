# the lines of a placement's spare list, each a list of instance, master, x and y in um, orientation
# and tied inputs
proc read_spare_list {path} {
  set lines {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      close $stream
      error "unparsed line in $path: $line"
    }
    lappend lines $line
  }
  close $stream
  return $lines
}
