# Each corner's timing view is written in a session of its own. With both corners loaded, the
# fast view took the slow corner's clock-to-output, which hides hold misses at the next level.
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# LIBRARIES OF ONE CORNER
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib

# ROUTED BLOCK
read_db $build_dir/final/$block_name.odb
read_spef $build_dir/final/$block_name.spef
set ::clock_tree_built 1
read_sdc $view_dir/$block_name.sdc

# VIEWS
set suffix [string tolower $corner]
set model $view_dir/${block_name}_$suffix.lib
write_timing_model -library_name ${block_name}_$suffix -cell_name $block_name $model

# SUPPLY PINS
# The model writer lists the block's supply pins as data inputs. They are rewritten as supply
# pins with a voltage map, as in the kit's libraries, so that the next level does not time them.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
    error "the $corner model has no pin $name"
  }
}
if {[regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text] != 1} {
  error "the $corner model has no nominal voltage"
}
set file [open $model w]
puts -nonewline $file $text
close $file
