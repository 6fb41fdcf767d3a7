[files]
synth = "build/narrow/synth/cirque_cep.v"
odb = "build/narrow/final/cirque_cep.odb"
gds = "build/narrow/final/cirque_cep.gds"
