# Synthesis buffered its nets without places; those inner buffers go, and repair_design buffers the placed nets
# anew. Buffers at ports, on constants and on clock nets stay.
set block [ord::get_db_block]
set inner {}
foreach inst [$block getInsts] {
  if {![regexp {^_[0-9]+_$} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set keep 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { set keep 1; break }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] in {CLK GATE A_CLK A_BIST_CLK} || [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} { set keep 1 }
    }
  }
  if {!$keep} { lappend inner [$inst getName] }
}
puts "place: [llength $inner] inner buffers of synthesis removed"
if {[llength $inner]} { remove_buffers {*}[get_cells $inner] }

