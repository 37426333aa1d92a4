yosys -import
namespace eval eis {}

# MEMORY WORD WIDTHS
# Word widths of every named register array, as elaborated and before any memory pass.
proc eis::memory_widths {} {
  set widths {}
  set module ""
  set file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil r]
  while {[gets $file line] >= 0} {
    if {[regexp {^module \\?(\S+)$} $line -> name]} {
      set module $name
    } elseif {[regexp {^\s*memory\s.*\s\\(\S+)$} $line -> memory]} {
      set width 1
      regexp {\swidth (\d+)\s} $line -> width
      dict set widths $module $memory $width
    }
  }
  close $file
  return $widths
}

proc eis::pattern {name} {
  regsub -all {[][*?\\]} $name {\\&}
}

proc eis::wires {module args} {
  set wires {}
  foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
    if {[string match "$module/*" $line]} {
      lappend wires [string range $line [string length $module/] end]
    }
  }
  return $wires
}

# WIDENED WORD NAMES
# opt_mem_widen can join several words of a register array into one wide word, and memory_map
# then names the flip-flops after that word, so left_row[5][0] is built as left_row[1][21]. The
# wide words are split into bits and renamed after the array word they hold, before the cells
# are named after their wires. Only names change.
proc eis::rename_widened_words {} {
  dict for {module memories} [eis::memory_widths] {
    set scope [eis::pattern $module]
    dict for {memory width} $memories {
      set words [eis::wires $module "$scope/w:[eis::pattern $memory]\\\[*\\\]"]
      set narrow [eis::wires $module "$scope/w:[eis::pattern $memory]\\\[*\\\]" "$scope/s:$width" %i]
      set wide {}
      foreach wire $words {
        if {[regexp {\[(\d+)\]$} $wire -> index] && $wire eq "$memory\[$index\]" && $wire ni $narrow} {
          lappend wide $index $wire
        }
      }

      foreach {index wire} $wide {
        splitnets -format <> "$scope/w:[eis::pattern $wire]"
        set bits [llength [eis::wires $module "$scope/w:[eis::pattern $wire]<*>"]]
        set factor [expr {$bits / $width}]
        yosys cd $module
        # A wide word that is not whole array words keeps the stock names.
        for {set bit 0} {$bit < $bits} {incr bit} {
          if {$bits % $width} {
            yosys rename "$wire<$bit>" "$wire\[$bit\]"
          } else {
            set word [expr {$index * $factor + $bit / $width}]
            yosys rename "$wire<$bit>" "$memory\[$word\]\[[expr {$bit % $width}]\]"
          }
        }
        yosys cd
        puts "$module: $wire of $bits bits renamed as words of $width bits"
      }
    }
  }
}

# The stock script names the cells with 'renames -wire'.
proc renames {args} {
  if {"-wire" in $args} {
    eis::rename_widened_words
  }
  yosys rename {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
