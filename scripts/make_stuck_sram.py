#!/usr/bin/env python3
"""Write a copy of the PDK's behavioural model of the two-port SRAM with one stuck cell or one
address decoder fault."""
import argparse
import re
import sys

# The kit's model declares P_FORCE_ERROR but never reads it, so the fault is written in here.
# Every instance shares the model, and only the one whose path holds the given name is faulty.
FAULT_SCOPE = """
// planted fault, in the instance whose path holds FAULT_SCOPE
localparam string FAULT_SCOPE = "{scope}";
bit fault_here;

function automatic bit path_holds(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
        if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
endfunction
"""

STUCK_CELL = """
// one stuck cell
localparam int STUCK_ADDRESS = {address};
localparam int STUCK_BIT = {bit};
localparam logic STUCK_VALUE = 1'b{value};

function automatic [P_DATA_WIDTH-1:0] stuck_read(input [P_DATA_WIDTH-1:0] data, input [P_ADDR_WIDTH-1:0] address);
    stuck_read = data;
    if (fault_here && address == STUCK_ADDRESS) stuck_read[STUCK_BIT] = STUCK_VALUE;
endfunction

initial begin
    fault_here = path_holds($sformatf("%m"), FAULT_SCOPE);
    if (fault_here) $display("stuck cell: %m address %0d bit %0d at %b", STUCK_ADDRESS, STUCK_BIT, STUCK_VALUE);
end
"""

# both ports share the decoder, so FAULT_ADDRESS reaches the row of FAULT_ROW on either port and its
# own row is never written or read
ADDRESS_FAULT = """
// address decoder fault
localparam int FAULT_ADDRESS = {address};
localparam int FAULT_ROW = {row};

function automatic [P_ADDR_WIDTH-1:0] decoded(input [P_ADDR_WIDTH-1:0] address);
    decoded = (fault_here && address == FAULT_ADDRESS) ? FAULT_ROW : address;
endfunction

initial begin
    fault_here = path_holds($sformatf("%m"), FAULT_SCOPE);
    if (fault_here) $display("address fault: %m address %0d reaches row %0d", FAULT_ADDRESS, FAULT_ROW);
end
"""


def plant_stuck_cell(text):
    # plain reads of both ports; a write-through returns the written data
    for port in "ab":
        read = re.compile(r"(dr_%s_r\s*<=\s*)mem_arr\[(%s_ADDR_MUX)\];" % (port, port.upper()))
        text, count = read.subn(r"\1stuck_read(mem_arr[\2], \2);", text)
        if count != 1:
            sys.exit(f"make_stuck_sram: {count} reads of port {port.upper()} found, expected 1")
    return text


def plant_address_fault(text):
    # the write, its write-through and the plain read of each port
    for port in "AB":
        access = re.compile(r"mem_arr\[(%s_ADDR_MUX)\]" % port)
        text, count = access.subn(r"mem_arr[decoded(\1)]", text)
        if count != 4:
            sys.exit(f"make_stuck_sram: {count} accesses of port {port} found, expected 4")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the kit's SRAM_2P_behavioral_bm_bist model")
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="part of the faulty macro's instance path")
    parser.add_argument("--fault", choices=("stuck", "address"), default="stuck")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, help="the stuck cell's bit")
    parser.add_argument("--value", type=int, choices=(0, 1), default=1, help="the stuck cell's value")
    parser.add_argument("--row", type=int, help="the row that --address reaches with an address fault")
    args = parser.parse_args()
    if args.fault == "stuck" and args.bit is None:
        parser.error("a stuck cell needs --bit")
    if args.fault == "address" and (args.row is None or args.row == args.address):
        parser.error("an address fault needs a --row other than --address")

    with open(args.model) as stream:
        text = stream.read()

    memory = re.compile(r"^\s*reg\s+\[P_DATA_WIDTH-1:0\]\s+mem_arr\b.*$", re.M)
    declarations = memory.findall(text)
    if len(declarations) != 1:
        sys.exit(f"make_stuck_sram: {len(declarations)} memory arrays in {args.model}, expected 1")
    if args.fault == "stuck":
        block = STUCK_CELL.format(address=args.address, bit=args.bit, value=args.value)
        text = plant_stuck_cell(text)
        summary = f"address {args.address} bit {args.bit} stuck at {args.value}"
    else:
        block = ADDRESS_FAULT.format(address=args.address, row=args.row)
        text = plant_address_fault(text)
        summary = f"address {args.address} reaches row {args.row}"
    block = FAULT_SCOPE.format(scope=args.instance) + block
    text = memory.sub(lambda found: found.group(0) + "\n" + block, text, count=1)

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"make_stuck_sram: {args.output}, {args.instance} {summary}")


if __name__ == "__main__":
    main()
