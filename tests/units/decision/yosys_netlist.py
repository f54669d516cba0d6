#!/usr/bin/env python3
import re
import sys

MODELS = "ICGx1_ASAP7_75t_L|fakeram7_128x64"

text = open(sys.argv[1]).read()

# Yosys's copies of the bench models are dropped, so the models in tb/models serve
modules = re.split(r"(?m)^(?=module )", text)
text = "".join(m for m in modules if not re.match(r"module \\(%s)\$" % MODELS, m))
text = re.sub(r"\\(%s)\$\S+" % MODELS, r"\1", text)

# the read fixes the lane count, but ilf.sv and the bench still pass it
text = re.sub(r"(?m)^module ilf_decision\(", "module ilf_decision #(parameter int DECISION_LANES = 1) (", text)

open(sys.argv[2], "w").write(text)
