model/anteater_model.sv
tb/unit/tb_model.sv
