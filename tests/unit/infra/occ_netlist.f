tests/unit/infra/occ_tb.sv
