# icarus reads neither every construct of the rtl nor its assertions, so the rtl is elaborated by yosys
# first. the cells named in the second argument are mapped to gates, every cell when it is empty. DESIGN
# names another design.json, such as the ECO's
elaborate_rtl() {
  local out=$1 mapped=$2
  local libs=$FLOW_HOME/platforms/asap7/lib/NLDM
  local rtl
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
  timeout 600 yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty -lib $libs/fakeram_256x64.lib
    read_liberty -lib $libs/fakeregfile_128x64.lib
    read_slang --ignore-assertions --top daugava_wqs ${rtl[*]}
    hierarchy -check -top daugava_wqs
    proc
    memory
    opt_clean
    techmap $mapped
    opt_clean
    write_verilog -noattr $out/rtl_elaborated.v" >/dev/null
}
