#!/bin/bash
set -euo pipefail

folder=$1
models=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$folder"

logic=()
for group in AO INVBUF OA SIMPLE; do
  logic+=("$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v)")
done
registers=$(ls "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)

strip_primitives() {
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }'
}

# clock-to-output delay
# The models have no delays, and a clock pin behind more tree buffers than its neighbour sees
# the neighbour's new output within the same time step. Every flip-flop and latch therefore
# drives its output 20 ps after its function model, while the clock tree stays without delay.
delay_registers() {
  awk '
    /^module (DFF|SDF|DHL|DLL)/ {
      name = $2
      ports = $0
      sub(/^[^(]*\(/, "", ports)
      sub(/\).*$/, "", ports)
      sub(name, name "_function")
      wrapped[++count] = name
      port_list[name] = ports
      reading = name
    }
    reading != "" && /^[ \t]*output/ {
      output = $2
      sub(/;/, "", output)
      output_of[reading] = output
      reading = ""
    }
    { print }
    END {
      print "`timescale 1ns/1ps"
      for (index_ = 1; index_ <= count; index_++) {
        name = wrapped[index_]
        split(port_list[name], pins, /, */)
        connections = ""
        inputs = ""
        for (pin = 1; pin in pins; pin++) {
          signal = pins[pin] == output_of[name] ? "function_output" : pins[pin]
          connections = connections (pin > 1 ? ", " : "") "." pins[pin] "(" signal ")"
          if (pins[pin] != output_of[name])
            inputs = inputs (inputs == "" ? "" : ", ") pins[pin]
        }
        print "module " name " (" port_list[name] ");"
        print "  output " output_of[name] ";"
        print "  input " inputs ";"
        print "  wire function_output;"
        print "  " name "_function function_model (" connections ");"
        print "  assign #0.02 " output_of[name] " = function_output;"
        print "endmodule"
      }
    }'
}

# lvt and slvt copies
# The kit has Verilog models for its RVT cells only. The other flavours have the same function,
# so the RVT models are renamed. The copies leave out the primitives, which the RVT files define.
for flavor in L SL; do
  cat "${logic[@]}" | strip_primitives | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > "$folder/cells_$flavor.v"
done
for flavor in R L SL; do
  strip_primitives < "$registers" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" | delay_registers \
    > "$folder/registers_$flavor.v"
  grep -q "^module SDFHx1_ASAP7_75t_$flavor " "$folder/registers_$flavor.v"
done

echo "${logic[@]}" "$folder"/cells_L.v "$folder"/cells_SL.v \
  "$folder"/registers_R.v "$folder"/registers_L.v "$folder"/registers_SL.v
