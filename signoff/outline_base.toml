[files]
synth = "build/base/synth/cirque_cep.v"
odb = "build/base/final/cirque_cep.odb"
gds = "build/base/final/cirque_cep.gds"
