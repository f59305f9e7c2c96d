tests/unit/infra/sbfifo_tb.sv
