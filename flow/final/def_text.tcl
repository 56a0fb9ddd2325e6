# DEF sections as lists of lines, for taking parts of the base's floorplan

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# the lines of a section, without its head and END line
proc section {lines name} {
  set first [lsearch -regexp $lines "^$name \\d+ ;"]
  set last [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < $first} {
    return {}
  }
  return [lrange $lines [expr {$first + 1}] [expr {$last - 1}]]
}

# the entries of a section whose first line matches pattern, each with its continuation lines
proc entries {lines pattern} {
  set found {}
  set taking 0
  foreach line $lines {
    if {[string match "    - *" $line]} {
      set taking [regexp -- $pattern $line]
    }
    if {$taking} {
      lappend found $line
    }
  }
  return $found
}

proc count_entries {lines} {
  return [llength [lsearch -all $lines "    - *"]]
}
