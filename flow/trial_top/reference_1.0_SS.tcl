set budget_reference(clk,late) 242.8
set budget_reference(clk,early) 201.4
set budget_reference(hclk,late) 94.6
set budget_reference(hclk,early) 79.6
