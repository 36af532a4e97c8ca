.. written by scripts/model_check_table.py from the model checks of run r6

==============  ===============  ==============  ======  ==========  ==========  ===============  ======
group           check            clock           corner  model (ns)  block (ns)  difference (ns)  result
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
capture in      hold             ``clk_sample``  slow    1.625       1.625       +0.000           pass
capture in      hold             ``clk_sample``  typ     1.061       1.061       +0.000           pass
capture in      hold             ``clk_sample``  fast    0.746       0.746       +0.000           pass
capture in      setup            ``clk_sample``  slow    -0.931      -0.931      +0.000           pass
capture in      setup            ``clk_sample``  typ     -0.633      -0.633      +0.000           pass
capture in      setup            ``clk_sample``  fast    -0.478      -0.478      +0.000           pass
replay start    hold             ``clk_sample``  slow    0.626       0.626       +0.000           pass
replay start    hold             ``clk_sample``  typ     0.596       0.596       +0.000           pass
replay start    hold             ``clk_sample``  fast    0.527       0.527       +0.000           pass
replay start    setup            ``clk_sample``  slow    -0.477      -0.477      +0.000           pass
replay start    setup            ``clk_sample``  typ     -0.510      -0.510      +0.000           pass
replay start    setup            ``clk_sample``  fast    -0.488      -0.488      +0.000           pass
DAC out         clock to output  ``clk_sample``  slow    3.204       3.205       -0.002           pass
DAC out         clock to output  ``clk_sample``  typ     2.180       2.181       -0.001           pass
DAC out         clock to output  ``clk_sample``  fast    1.571       1.571       -0.001           pass
rec stream in   hold             ``clk_sample``  slow    1.471       1.471       +0.000           pass
rec stream in   hold             ``clk_sample``  typ     1.054       1.054       +0.000           pass
rec stream in   hold             ``clk_sample``  fast    0.805       0.805       +0.000           pass
rec stream in   setup            ``clk_sample``  slow    0.171       0.171       +0.000           pass
rec stream in   setup            ``clk_sample``  typ     -0.058      -0.058      +0.000           pass
rec stream in   setup            ``clk_sample``  fast    -0.166      -0.166      +0.000           pass
rec stream out  clock to output  ``clk_sample``  slow    3.843       3.845       -0.002           pass
rec stream out  clock to output  ``clk_sample``  typ     2.514       2.516       -0.002           pass
rec stream out  clock to output  ``clk_sample``  fast    1.742       1.744       -0.002           pass
rpl stream in   hold             ``clk_sample``  slow    1.459       1.459       -0.000           pass
rpl stream in   hold             ``clk_sample``  typ     1.044       1.044       +0.000           pass
rpl stream in   hold             ``clk_sample``  fast    0.793       0.793       +0.000           pass
rpl stream in   setup            ``clk_sample``  slow    0.455       0.455       +0.000           pass
rpl stream in   setup            ``clk_sample``  typ     0.115       0.115       -0.000           pass
rpl stream in   setup            ``clk_sample``  fast    -0.062      -0.062      +0.000           pass
rpl stream out  clock to output  ``clk_sample``  slow    3.384       3.384       -0.000           pass
rpl stream out  clock to output  ``clk_sample``  typ     2.237       2.237       -0.000           pass
rpl stream out  clock to output  ``clk_sample``  fast    1.578       1.578       -0.000           pass
APB in          hold             ``apb_pclk``    slow    0.353       0.353       +0.000           pass
APB in          hold             ``apb_pclk``    typ     0.252       0.252       -0.000           pass
APB in          hold             ``apb_pclk``    fast    0.189       0.189       -0.000           pass
APB in          setup            ``apb_pclk``    slow    3.441       3.441       -0.000           pass
APB in          setup            ``apb_pclk``    typ     1.925       1.925       -0.000           pass
APB in          setup            ``apb_pclk``    fast    1.111       1.111       -0.000           pass
APB out         clock to output  ``apb_pclk``    slow    1.820       1.822       -0.003           pass
APB out         clock to output  ``apb_pclk``    typ     1.149       1.151       -0.003           pass
APB out         clock to output  ``apb_pclk``    fast    0.762       0.764       -0.003           pass
JTAG in         hold             ``jtag_tck``    slow    0.109       0.109       +0.000           pass
JTAG in         hold             ``jtag_tck``    typ     0.095       0.095       +0.000           pass
JTAG in         hold             ``jtag_tck``    fast    0.097       0.097       +0.000           pass
JTAG in         setup            ``jtag_tck``    slow    3.537       3.537       -0.000           pass
JTAG in         setup            ``jtag_tck``    typ     2.120       2.120       +0.000           pass
JTAG in         setup            ``jtag_tck``    fast    1.296       1.296       -0.000           pass
JTAG out        clock to output  ``jtag_tck``    slow    2.194       2.196       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    typ     1.422       1.423       -0.002           pass
JTAG out        clock to output  ``jtag_tck``    fast    0.971       0.973       -0.002           pass
resets          setup            ``apb_pclk``    slow    0.172       0.172       +0.000           pass
resets          setup            ``apb_pclk``    typ     0.068       0.068       +0.000           pass
resets          setup            ``apb_pclk``    fast    0.020       0.020       +0.000           pass
resets          setup            ``clk_sample``  slow    -1.503      -1.503      +0.000           pass
resets          setup            ``clk_sample``  typ     -1.112      -1.112      +0.000           pass
resets          setup            ``clk_sample``  fast    -0.857      -0.857      +0.000           pass
test ports      untimed          ``-``           slow    -           -           -                pass
test ports      untimed          ``-``           typ     -           -           -                pass
test ports      untimed          ``-``           fast    -           -           -                pass
==============  ===============  ==============  ======  ==========  ==========  ===============  ======
