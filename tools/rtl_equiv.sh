#!/usr/bin/env bash
# RTL of one commit against the working RTL (gatesyn, eqcheck)
#
# usage: tools/rtl_equiv.sh COMMIT LEVEL OUT
#
# The working RTL is synthesized without the derivative's define, and the netlist is proven equal
# both to the reference of the working RTL and to that of the commit's RTL; together the two
# proofs make the two RTLs equal. The exit status is eqcheck's for the commit's RTL: 0 equal,
# 1 not equal, anything else no answer.

set -u -o pipefail

commit=$1
level=$2
out=$(mkdir -p "$3" && realpath "$3")
threads=${EQUIV_THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/lib/NLDM

case $level in
  kvc_part)
    files="kvc_part.v kvc_bank_store.v kvc_rotator.v kvc_coef_regs.v kvc_sram_256x128.v kvc_clock_gate.v"
    boxes=""
    rams="fakeram_256x128"
    clocks="clk"
    ;;
  kvc_top)
    files="kvc_axi_slave.v kvc_clock_gate.v kvc_gather_issue.v kvc_ingress.v kvc_layer_table.v kvc_output.v
           kvc_part.v kvc_phase_engine.v kvc_regfile.v kvc_reset_sync.v kvc_ring_ctrl.v kvc_sink_store.v
           kvc_sram_256x256.v kvc_sram_256x64.v kvc_sram_64x256.v kvc_sync_cell.v kvc_top.v kvc_write_sched.v"
    boxes="--blackbox kvc_part"
    rams="fakeram_256x64 fakeram7_64x256 fakeram7_256x256"
    clocks="clk, reg_clk"
    ;;
  *)
    echo "rtl-equiv: unknown level $level" >&2
    exit 5
    ;;
esac

libs="$cells/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $cells/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
      $cells/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $cells/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
      $cells/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
for ram in $rams ; do
  libs="$libs $cells/$ram.lib"
done
lib_args=$(for lib in $libs ; do printf -- '--lib %s ' "$lib" ; done)
lib_list=$(for lib in $libs ; do printf "'%s', " "$lib" ; done)

# Take the commit's RTL and the working RTL
rm -rf "$out"
mkdir -p "$out/old" "$out/new" "$out/ref" "$out/net"
git archive "$commit" rtl | tar -x -C "$out/old" || { echo "rtl-equiv: no RTL at $commit" >&2 ; exit 5 ; }
cp rtl/*.v "$out/new/"

# Write both references
for side in old new ; do
  [ $side = old ] && source_dir=$out/old/rtl || source_dir=$out/new
  sources=$(for file in $files ; do printf '%s/%s ' "$source_dir" "$file" ; done)
  echo "rtl-equiv: reference of $level at $side"
  gatesyn ref --top "$level" $lib_args $boxes -o "$out/ref/$side.v" $sources > "$out/ref/$side.log" 2>&1 \
    || { tail -5 "$out/ref/$side.log" ; exit 5 ; }
done

# Synthesize the working RTL
sources=$(for file in $files ; do printf '%s/new/%s ' "$out" "$file" ; done)
echo "rtl-equiv: synthesis of $level"
gatesyn --top "$level" $lib_args $boxes --threads "$threads" --registers keep --same-polarity \
  --stages "$out/stages" -o "$out/net/$level.v" $sources > "$out/net/synth.log" 2>&1 \
  || { tail -5 "$out/net/synth.log" ; exit 5 ; }

# Prove the netlist against each reference
status=0
for side in new old ; do
  cat > "$out/$side.yaml" <<EOF
input_paths:
  - ['ref/$side.v', 'ref/$side.v.boxes']
  - ['net/$level.v', 'ref/$side.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$([ "$level" = kvc_top ] && echo "control_rule: off")
hints: ['stages']
threads: $threads
budget_wall_s: 1200
EOF
  echo "rtl-equiv: netlist of the working RTL against the RTL at $side"
  (cd "$out" && eqcheck --config $side.yaml > $side.log 2>&1)
  status=$?
  grep -h "Verdict" "$out/$side.log" | tail -1
  if [ $side = new ] && [ $status -ne 0 ] ; then
    echo "rtl-equiv: the netlist is not proven equal to its own RTL (exit $status)" >&2
    exit 5
  fi
done
exit $status
