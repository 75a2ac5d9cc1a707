import re
import sys

# Adds 60 ps to every setup constraint of the link pins in a copy of a timing
# model, as a model timed against a clock arrival 60 ps too early would hold.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


def shift_values(block):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 60:.2f}", block)


def late_pin(match):
    pin = match.group(0)
    return re.sub(r"(timing_type : setup_rising;.*?)(values\(.*?\);)(.*?)(values\(.*?\);)",
                  lambda group: group.group(1) + shift_values(group.group(2)) + group.group(3)
                  + shift_values(group.group(4)), pin, flags=re.S)


changed, count = re.subn(r'pin\("link_[^"]+"\) \{.*?\n    \}\n', late_pin, text, flags=re.S)
if count == 0:
    sys.exit("model_late_link: no link pin in the model")
with open(target, "w") as handle:
    handle.write(changed)
print(f"model_late_link: {count} link pins made 60 ps later")
