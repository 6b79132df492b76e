#!/usr/bin/env python3
"""Write a copy of the PDK's behavioural model of the two-port SRAM with one stuck cell."""
import argparse
import re
import sys

# The kit's model declares P_FORCE_ERROR but never reads it, so the fault is written in here.
# Every instance shares the model, and only the one whose path holds the given name is faulty.
STUCK_CELL = """
// planted fault: one stuck cell, in the instance whose path holds STUCK_SCOPE
localparam string STUCK_SCOPE = "{scope}";
localparam int STUCK_ADDRESS = {address};
localparam int STUCK_BIT = {bit};
localparam logic STUCK_VALUE = 1'b{value};
bit stuck_here;

function automatic bit path_holds(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
        if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
endfunction

function automatic [P_DATA_WIDTH-1:0] stuck_read(input [P_DATA_WIDTH-1:0] data, input [P_ADDR_WIDTH-1:0] address);
    stuck_read = data;
    if (stuck_here && address == STUCK_ADDRESS) stuck_read[STUCK_BIT] = STUCK_VALUE;
endfunction

initial begin
    stuck_here = path_holds($sformatf("%m"), STUCK_SCOPE);
    if (stuck_here) $display("stuck cell: %m address %0d bit %0d at %b", STUCK_ADDRESS, STUCK_BIT, STUCK_VALUE);
end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the kit's SRAM_2P_behavioral_bm_bist model")
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="part of the faulty macro's instance path")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    args = parser.parse_args()

    with open(args.model) as stream:
        text = stream.read()

    memory = re.compile(r"^\s*reg\s+\[P_DATA_WIDTH-1:0\]\s+mem_arr\b.*$", re.M)
    declarations = memory.findall(text)
    if len(declarations) != 1:
        sys.exit(f"make_stuck_sram: {len(declarations)} memory arrays in {args.model}, expected 1")
    block = STUCK_CELL.format(scope=args.instance, address=args.address, bit=args.bit, value=args.value)
    text = memory.sub(lambda found: found.group(0) + "\n" + block, text, count=1)

    # plain reads of both ports; a write-through returns the written data
    for port in "ab":
        read = re.compile(r"(dr_%s_r\s*<=\s*)mem_arr\[(%s_ADDR_MUX)\];" % (port, port.upper()))
        text, count = read.subn(r"\1stuck_read(mem_arr[\2], \2);", text)
        if count != 1:
            sys.exit(f"make_stuck_sram: {count} reads of port {port.upper()} found, expected 1")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"make_stuck_sram: {args.output}, {args.instance} address {args.address} bit {args.bit} stuck at {args.value}")


if __name__ == "__main__":
    main()
