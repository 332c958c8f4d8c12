sim/primitives/EHXPLLL.sv
sim/primitives/IDDRX1F.sv
sim/primitives/ODDRX1F.sv
sim/primitives/DELAYF.sv
sim/primitives/DELAYG.sv
sim/primitives/DCCA.sv
sim/primitives/IB.sv
sim/primitives/OB.sv
sim/primitives/OBZ.sv
sim/primitives/BB.sv
sim/primitives/ILVDS.sv
sim/primitives/OLVDS.sv
