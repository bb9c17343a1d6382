# Context fence members added since the floorplan
# Repair buffers join no group, so the legalizer would push those on the update loop out of the fence. We add
# each buffer or inverter whose driver and loads are all fence members, until none is left.
set block [ord::get_db_block]
set group [$block findGroup context_fence]
set members {}
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}
set pattern "^([join $::env(FENCE_MODULES) |])/"

proc fenced {iterm members} {
  return [dict exists $members [[$iterm getInst] getName]]
}

set added 0
set growing 1
while {$growing} {
  set growing 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set inside [regexp $pattern [$inst getName]]
    set signals [lmap iterm [$inst getITerms] {if {[$iterm getSigType] ne "SIGNAL"} continue; set iterm}]
    if {!$inside && [llength $signals] == 2} {
      set inside 1
      foreach iterm $signals {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
          set inside 0
          break
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && ![fenced $other $members]} {
            set inside 0
          }
        }
      }
    }
    if {$inside} {
      $group addInst $inst
      dict set members [$inst getName] 1
      incr added
      set growing 1
    }
  }
}
puts "Context fence: $added cells added, [llength [$group getInsts]] in all"
