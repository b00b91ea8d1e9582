[tasks]
depth16
depth32
depth48
plain48

[options]
mode prove

[engines]
abc pdr

[script]
read -formal gray_pointer.sv
read -formal gray_pointer_check.sv
depth16: chparam -set DEPTH 16 gray_pointer_check
depth32: chparam -set DEPTH 32 gray_pointer_check
depth48: chparam -set DEPTH 48 gray_pointer_check
plain48: chparam -set DEPTH 48 gray_pointer_check
prep -top gray_pointer_check

[files]
gray_pointer_check.sv
depth16: ../../rtl/gray_pointer.sv
depth32: ../../rtl/gray_pointer.sv
depth48: ../../rtl/gray_pointer.sv
plain48: gray_pointer.sv ../cases/gray_pointer_plain.sv
