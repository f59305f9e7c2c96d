tests/unit/infra/regs_tb.sv
