// Distance of the broadcast track to one cluster slot, and the window test.
module distance_unit (
  input  logic [9:0] track_eta,
  input  logic [9:0] track_phi,
  input  logic [9:0] cluster_eta,
  input  logic [9:0] cluster_phi,
  input  logic       filled,
  input  logic [8:0] window_eta,
  input  logic [8:0] window_phi,
  output logic       candidate,
  output logic [9:0] distance
);

  // ETA DIFFERENCE
  // Both directions are subtracted in parallel and the sign picks one, which is faster than
  // negating a difference after it is known. A magnitude fits in ten bits either way.
  logic [10:0] eta_forward;
  logic [9:0]  eta_backward;
  logic [9:0]  eta_delta;

  assign eta_forward = {track_eta[9], track_eta} - {cluster_eta[9], cluster_eta};
  assign eta_backward = cluster_eta - track_eta;
  assign eta_delta = eta_forward[10] ? eta_backward : eta_forward[9:0];

  // PHI DIFFERENCE MODULO 1024
  // The 10-bit difference wraps, so its sign bit gives the short way round. A difference of
  // -512 comes out as 512 from the other direction.
  logic [9:0] phi_forward;
  logic [9:0] phi_backward;
  logic [9:0] phi_delta;

  assign phi_forward = track_phi - cluster_phi;
  assign phi_backward = cluster_phi - track_phi;
  assign phi_delta = phi_forward[9] ? phi_backward : phi_forward;

  // WINDOW
  logic eta_inside;
  logic phi_inside;

  assign eta_inside = eta_delta <= {1'b0, window_eta};
  assign phi_inside = phi_delta <= {1'b0, window_phi};
  assign candidate = filled & eta_inside & phi_inside;

  // DISTANCE
  // Inside the window both terms are below 512, so nine bits of each are enough.
  assign distance = {1'b0, eta_delta[8:0]} + {1'b0, phi_delta[8:0]};

endmodule
