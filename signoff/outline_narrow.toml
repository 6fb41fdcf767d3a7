[files]
synth = "build/flow/orfs/results/ihp-sg13g2/cirque_cep/base/1_2_yosys.v"
odb = "build/flow/narrow/final/cirque_cep.odb"
gds = "build/flow/narrow/final/cirque_cep.gds"
