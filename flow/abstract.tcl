# Jhansi-PPE block abstract

# Read the routed block
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]

# Make the top straps the supply pins
# The M8 and M9 straps move from the supply wiring into pins, together with
# the vias that land on them. The abstract then offers them to the top as the
# block's supply pins and blocks only the layers below, which carry the
# signal routing.
set strap_layers {M8 M9}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni $strap_layers} continue
      if {![$box isVia]} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      odb::dbSBox_destroy $box
    }
  }
  $bpin setPlacementStatus FIRM
  puts "Views: $name pin with [llength [$bpin getBoxes]] straps on $strap_layers"
}

# Write the abstract
# Each layer in use below the straps is blocked over the whole block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "Views: $::env(VIEWS_LEF)"
