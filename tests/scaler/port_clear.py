#!/usr/bin/env python3
"""Give the ungated reference scaler the port clear of release 2.1, in place.

Release 2.1 moves pix_tready's register out of the input queue's block, which clears it through the reset tree,
into a block of its own that clears it through its input, and ANDs the port with the reset. This makes the same
change in the reference copy that tests/scaler/ungate.py wrote, so that tests/scaler/equiv.sh compares every other
register with release 1.1's. Each edit must match exactly as often as stated, or the script fails.
"""

import sys

BLOCK = '''    always @(posedge clk) if (clock_front_enable) begin
        if (!reset_n || frame_abort)
            ready <= 1'b0;
        else
            ready <= running_next && (input_count_next <= 2'd1);
    end

'''


def replace(text, old, new, count):
    found = text.count(old)
    if found != count:
        sys.exit('port_clear: %r occurs %d times, not %d' % (old.strip(), found, count))
    return text.replace(old, new)


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: port_clear.py GOLD.v')
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    text = replace(text, "            ready <= 1'b0;\n", '', 2)
    text = replace(text, "            ready <= running_next && (input_count_next <= 2'd1);\n", '', 1)
    text = replace(text, '    assign pix_tready = ready;\n', BLOCK + '    assign pix_tready = ready & reset_n;\n', 1)
    with open(path, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    main()
